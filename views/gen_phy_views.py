#!/usr/bin/env python3
"""Writes the LEF, Liberty (SS, TT, FF) and port stub of the PHY tap macro d2d_rxphy from one pin table."""

import argparse
from pathlib import Path

MACRO = "d2d_rxphy"

# Outline in nm (database units of 1000 per um)
WIDTH = 360000
HEIGHT = 60000

# Pin table: name, direction, width, timing class, in the order of the port list
PINS = [
    ("lane_a", "output", 288, "lane_a"),
    ("lane_b", "output", 288, "lane_b"),
    ("wclk_a", "output", 1, "word_clock"),
    ("wclk_b", "output", 1, "word_clock"),
    ("lock_a", "output", 1, "lock"),
    ("lock_b", "output", 1, "lock"),
    ("sb_a_valid", "output", 1, "sideband"),
    ("sb_a_data", "output", 64, "sideband"),
    ("sb_b_valid", "output", 1, "sideband"),
    ("sb_b_data", "output", 64, "sideband"),
    ("cfg_a_skew", "output", 180, "configuration"),
    ("cfg_a_width", "output", 2, "configuration"),
    ("cfg_a_repair", "output", 12, "configuration"),
    ("cfg_b_skew", "output", 180, "configuration"),
    ("cfg_b_width", "output", 2, "configuration"),
    ("cfg_b_repair", "output", 12, "configuration"),
    ("clk", "input", 1, "core_clock"),
]

# Output timing by class: related pin and the maximum delay in ps at zero load, the same at every corner
TIMING = {
    "lane_a": ("wclk_a", 400.0),
    "lane_b": ("wclk_b", 400.0),
    "sideband": ("clk", 260.0),
    "configuration": ("clk", 370.0),
    "lock": ("clk", 370.0),
}

# The minimum delay is this share of the maximum at FF, and scales with the cells' speed at TT and SS
MIN_SHARE_AT_FF = 0.25

# Corners as the kit names them
CORNERS = {
    "ss": {"name": "SS", "volts": 0.63, "celsius": 100, "conditions": "PVT_0P63V_100C"},
    "tt": {"name": "TT", "volts": 0.70, "celsius": 25, "conditions": "PVT_0P7V_25C"},
    "ff": {"name": "FF", "volts": 0.77, "celsius": 0, "conditions": "PVT_0P77V_0C"},
}

# Output stage: the kit's BUFx4_ASAP7_75t_R (RVT) at 10 ps input slew, in ps, at the loads below in fF.
# Typed in from asap7sc7p5t_INVBUF_RVT_{SS,TT,FF}_nldm_220122.lib.
KIT_LOADS_FF = [2.88, 5.76, 11.52, 23.04, 46.08]
BUFFER = {
    "ss": {
        "cell_rise": [35.2431, 41.2353, 51.5408, 70.6716, 108.036],
        "cell_fall": [41.3493, 46.899, 55.8737, 71.2988, 99.9874],
        "rise_transition": [21.17, 30.8704, 50.4682, 90.6152, 172.275],
        "fall_transition": [20.7223, 27.8497, 41.6236, 69.0626, 124.982],
        "input_capacitance": 0.511385,
    },
    "tt": {
        "cell_rise": [25.4088, 29.4016, 35.8348, 47.7925, 71.0026],
        "cell_fall": [27.8941, 31.5193, 37.4587, 47.7371, 66.9636],
        "rise_transition": [13.708, 19.7895, 31.9735, 56.8853, 107.627],
        "fall_transition": [13.1482, 17.9917, 27.3441, 46.0837, 84.2802],
        "input_capacitance": 0.538751,
    },
    "ff": {
        "cell_rise": [19.4929, 22.2241, 26.7628, 34.855, 50.4022],
        "cell_fall": [20.4529, 23.065, 27.3391, 34.754, 48.5328],
        "rise_transition": [9.85405, 14.0979, 22.4779, 39.5693, 74.4462],
        "fall_transition": [9.37294, 12.9539, 19.8974, 33.814, 62.1404],
        "input_capacitance": 0.581966,
    },
}

# Pin geometry on M4 at the north edge, in nm; M5 tracks lie at 12 + 48 k from the macro origin
TRACK = 48
TRACK_OFFSET = 12
PIN_LENGTH = 96
PIN_WIDTH = 24
PIN_CENTRE_Y = 59964
ACCESS_BAND = 192
CENTRE_X = 180012

# Track offsets from the centre (clk) outwards, the same on both sides
LOCK_TRACKS = 8
WORD_CLOCK_TRACKS = 16
FIRST_LANE_TRACKS = 24
LANE_PITCH_TRACKS = 4
FIRST_OUTER_TRACKS = 1272
OUTER_PITCH_TRACKS = 8

# Supply stripes on M7, in nm: VDD and VSS alternate, each 0.544 um wide, on the M7 track grid (16 + 64 k)
STRIPE_WIDTH = 544
STRIPE_PITCH = 5760
STRIPE_COUNT = 62
FIRST_STRIPE_X = 4304

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
BAND_LAYERS = ["M4", "M5"]


def bits(name):
    width = next(width for pin, _, width, _ in PINS if pin == name)
    return [f"{name}[{i}]" for i in range(width)] if width > 1 else [name]


def outward_sequence(side):
    """Pins of one side from the centre outwards: lock and word clock, lanes, then the outer third.
    Bits of both sides ascend from west to east, so side A runs down from its top bit and side B
    up from bit 0."""
    def eastward(name):
        return bits(name) if side == "b" else list(reversed(bits(name)))
    near = [(f"lock_{side}", LOCK_TRACKS), (f"wclk_{side}", WORD_CLOCK_TRACKS)]
    lanes = [(pin, FIRST_LANE_TRACKS + LANE_PITCH_TRACKS * j) for j, pin in enumerate(eastward(f"lane_{side}"))]
    outer = (eastward(f"cfg_{side}_skew") + eastward(f"cfg_{side}_repair") + eastward(f"cfg_{side}_width")
             + eastward(f"sb_{side}_data") + bits(f"sb_{side}_valid"))
    far = [(pin, FIRST_OUTER_TRACKS + OUTER_PITCH_TRACKS * j) for j, pin in enumerate(outer)]
    return near + lanes + far


def pin_places():
    """{pin bit: centre x in nm}; side A west of the centre, side B east."""
    places = {"clk": CENTRE_X}
    for side, sign in (("a", -1), ("b", 1)):
        for pin, tracks in outward_sequence(side):
            places[pin] = CENTRE_X + sign * TRACK * tracks
    return places


def um(nm):
    return f"{nm / 1000:.3f}"


def rect(lx, ly, ux, uy):
    return f"RECT {um(lx)} {um(ly)} {um(ux)} {um(uy)} ;"


def write_lef(out):
    places = pin_places()
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;",
        "  SYMMETRY X Y ;",
    ]

    # Signal pins
    for name, direction, _, kind in PINS:
        use = "CLOCK" if kind in ("word_clock", "core_clock") else "SIGNAL"
        for pin in bits(name):
            x = places[pin]
            lines += [
                f"  PIN {pin}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                "      LAYER M4 ;",
                "        " + rect(x - PIN_LENGTH // 2, PIN_CENTRE_Y - PIN_WIDTH // 2,
                                  x + PIN_LENGTH // 2, PIN_CENTRE_Y + PIN_WIDTH // 2),
                "    END",
                f"  END {pin}",
            ]

    # Supply stripes
    for net, use, first in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;"]
        for k in range(first, STRIPE_COUNT, 2):
            x = FIRST_STRIPE_X + k * STRIPE_PITCH
            lines.append("        " + rect(x - STRIPE_WIDTH // 2, 0, x + STRIPE_WIDTH // 2, HEIGHT))
        lines += ["    END", f"  END {net}"]

    # Obstructions: M4 and M5 stay open in the band along the north edge where the pins are reached
    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        top = HEIGHT - ACCESS_BAND if layer in BAND_LAYERS else HEIGHT
        lines += [f"    LAYER {layer} ;", "      " + rect(0, 0, WIDTH, top)]
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]
    (out / f"{MACRO}.lef").write_text("\n".join(lines))


def load_term(corner, table):
    """Load-dependent part of the output stage in ps at 0 fF and the kit's loads, zero at no load."""
    values = BUFFER[corner][table]
    at_zero = 2 * values[0] - values[1]
    return [0.0] + [value - at_zero for value in values]


def transition(corner, table):
    values = BUFFER[corner][table]
    return [2 * values[0] - values[1]] + values


def speed_ratio(corner):
    """Light-load delay of the output stage against FF, rise and fall averaged."""
    def mean(name):
        return (BUFFER[name]["cell_rise"][0] + BUFFER[name]["cell_fall"][0]) / 2
    return mean(corner) / mean("ff")


def ns_row(values_ps):
    return ", ".join(f"{value / 1000:.5f}" for value in values_ps)


def timing_group(related, delay_ps, corner, label):
    lines = [
        "      timing () {",
        f'        related_pin : "{related}";',
        "        timing_type : rising_edge;",
    ]
    if label:
        lines.append(f'        sdf_cond : "{label}";')
    for table, stage in (("cell_rise", "cell_rise"), ("cell_fall", "cell_fall")):
        row = [delay_ps + term for term in load_term(corner, stage)]
        lines += [f"        {table} (output_load) {{", f'          values ("{ns_row(row)}");', "        }"]
    for table in ("rise_transition", "fall_transition"):
        lines += [f"        {table} (output_load) {{", f'          values ("{ns_row(transition(corner, table))}");', "        }"]
    lines.append("      }")
    return lines


def output_body(kind, corner):
    lines = [
        "      direction : output;",
        f"      max_capacitance : {KIT_LOADS_FF[-1] / 1000:.5f};",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
    ]
    if kind in TIMING:
        related, latest = TIMING[kind]
        earliest = latest * MIN_SHARE_AT_FF * speed_ratio(corner)
        lines.append("      /* latest change of the output */")
        lines += timing_group(related, latest, corner, "")
        lines.append("      /* earliest change: a second arc, kept apart from the first by its sdf_cond */")
        lines += timing_group(related, earliest, corner, "earliest")
    return lines


def write_liberty(out, corner):
    spec = CORNERS[corner]
    loads = ", ".join(f"{load / 1000:.5f}" for load in [0.0] + KIT_LOADS_FF)
    lines = [
        f"/* {MACRO} at {spec['name']}, {spec['volts']:.2f} V, {spec['celsius']} C; written by views/gen_phy_views.py */",
        f"library ({MACRO}_{spec['name']}) {{",
        "  technology (cmos);",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1uW";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, pf);",
        f"  voltage_map (VDD, {spec['volts']:.2f});",
        "  voltage_map (VSS, 0.00);",
        "  nom_process : 1;",
        f"  nom_temperature : {spec['celsius']};",
        f"  nom_voltage : {spec['volts']:.2f};",
        f"  operating_conditions ({spec['conditions']}) {{",
        "    process : 1;",
        f"    temperature : {spec['celsius']};",
        f"    voltage : {spec['volts']:.2f};",
        "  }",
        f"  default_operating_conditions : {spec['conditions']};",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  lu_table_template (output_load) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{loads}");',
        "  }",
    ]
    for width in sorted({width for _, _, width, _ in PINS if width > 1}):
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        f"  cell ({MACRO}) {{",
        f"    area : {WIDTH * HEIGHT / 1e6:.1f};",
        "    interface_timing : true;",
        "    dont_touch : true;",
        "    /* The supply draw is carried by the sign-off configuration, so none is stated here */",
        "    cell_leakage_power : 0;",
        "    pg_pin (VDD) {",
        "      voltage_name : VDD;",
        "      pg_type : primary_power;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS;",
        "      pg_type : primary_ground;",
        "    }",
    ]
    for name, direction, width, kind in PINS:
        group = f"bus ({name})" if width > 1 else f"pin ({name})"
        lines.append(f"    {group} {{")
        if width > 1:
            lines.append(f"      bus_type : bus_{width};")
        if direction == "input":
            lines += [
                "      direction : input;",
                "      clock : true;",
                f"      capacitance : {BUFFER[corner]['input_capacitance'] / 1000:.6f};",
                "      related_power_pin : VDD;",
                "      related_ground_pin : VSS;",
            ]
        else:
            lines += output_body(kind, corner)
        lines.append("    }")
    lines += ["  }", "}", ""]
    (out / f"{MACRO}_{corner}.lib").write_text("\n".join(lines))


def write_stub(out):
    ports = []
    for name, direction, width, _ in PINS:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  {direction} logic {vector}{name}")
    text = (f"// Port stub of the PHY tap macro for synthesis; written by views/gen_phy_views.py\n"
            f"module {MACRO} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
    (out / f"{MACRO}_stub.v").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out)
    for corner in CORNERS:
        write_liberty(args.out, corner)
    write_stub(args.out)


if __name__ == "__main__":
    main()
