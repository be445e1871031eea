#!/usr/bin/env python3
"""Checks the PHY tap macro's views: the same pins in LEF, Liberty and stub, pin placement, and pin timing."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MACRO = "d2d_rxphy"

# Figures of the specification that the views must carry
OUTLINE_UM = (360.0, 60.0)
LATEST_PS = {"lane_a": ("wclk_a", 400.0), "lane_b": ("wclk_b", 400.0),
             "sb_": ("clk", 260.0), "cfg_": ("clk", 370.0), "lock_": ("clk", 370.0)}
CORNERS = {"ss": ("SS", 0.63, 100.0), "tt": ("TT", 0.70, 25.0), "ff": ("FF", 0.77, 0.0)}

# Kit rules for M4 pins reached from M5: M5 tracks at 0.012 + 0.048 k, M4 wires 0.024 wide,
# 0.002 um2 of area at least and 0.04 um between line ends
TRACK_UM = 0.048
TRACK_OFFSET_UM = 0.012
PIN_WIDTH_UM = 0.024
MIN_AREA_UM2 = 0.002
END_SPACING_UM = 0.040
ACCESS_BAND_UM = 0.192


class Failure(Exception):
    pass


def expand(name, width):
    return [f"{name}[{i}]" for i in range(width)] if width > 1 else [name]


# LEF

def read_lef(text):
    """{pin: {"direction", "use", "shapes": [(layer, lx, ly, ux, uy)]}}, obstructions {layer: [box]}, size."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Failure("LEF: no SIZE")
    pins, obstructions = {}, {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes, layer = [], None
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found[1]
            elif found := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = {"direction": direction[1].lower() if direction else None,
                      "use": use[1].upper() if use else "SIGNAL", "shapes": shapes}
    if obs := re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S):
        layer = None
        for line in obs[1].splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found[1]
            elif found := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
                obstructions.setdefault(layer, []).append(tuple(map(float, found.groups())))
    return pins, obstructions, (float(size[1]), float(size[2]))


def lef_signal_pins(pins):
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_lef_geometry(pins, obstructions, size):
    if size != OUTLINE_UM:
        raise Failure(f"LEF: outline {size[0]} x {size[1]} um, not {OUTLINE_UM[0]} x {OUTLINE_UM[1]}")
    width, height = size
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    edge = []
    for name, pin in signal.items():
        if len(pin["shapes"]) != 1:
            raise Failure(f"LEF: pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, lx, ly, ux, uy = pin["shapes"][0]
        if layer != "M4":
            raise Failure(f"LEF: pin {name} is on {layer}, not M4")
        if not (0 <= lx < ux <= width and height - ACCESS_BAND_UM <= ly < uy <= height):
            raise Failure(f"LEF: pin {name} lies outside the access band at the north edge")
        if abs((uy - ly) - PIN_WIDTH_UM) > 1e-6:
            raise Failure(f"LEF: pin {name} is {uy - ly:.3f} um wide, not {PIN_WIDTH_UM}")
        if (ux - lx) * (uy - ly) < MIN_AREA_UM2 - 1e-9:
            raise Failure(f"LEF: pin {name} is under the minimum area of M4")
        centre = (lx + ux) / 2
        tracks = (centre - TRACK_OFFSET_UM) / TRACK_UM
        if abs(tracks - round(tracks)) > 1e-6:
            raise Failure(f"LEF: pin {name} at x = {centre:.3f} um is off the M5 track grid")
        edge.append((lx, ux, ly, uy, name))
    edge.sort()
    for (lx, ux, ly, uy, name), (next_lx, _, next_ly, next_uy, other) in zip(edge, edge[1:]):
        overlapping_rows = ly < next_uy and next_ly < uy
        if overlapping_rows and next_lx - ux < END_SPACING_UM - 1e-9:
            raise Failure(f"LEF: pins {name} and {other} are {next_lx - ux:.3f} um apart, under {END_SPACING_UM} um")

    # Pin groups along the edge
    def centre(name):
        _, lx, _, ux, _ = signal[name]["shapes"][0]
        return (lx + ux) / 2
    middle = (width / 3, 2 * width / 3)
    for name in signal:
        x = centre(name)
        if name.startswith("lane_"):
            if not middle[0] <= x <= middle[1]:
                raise Failure(f"LEF: lane pin {name} is outside the middle third")
            if (name.startswith("lane_a") and x >= width / 2) or (name.startswith("lane_b") and x <= width / 2):
                raise Failure(f"LEF: lane pin {name} is on the wrong side of the centre")
        elif name.startswith(("sb_", "cfg_")):
            if middle[0] <= x <= middle[1]:
                raise Failure(f"LEF: pin {name} is in the middle third")
            if ("_a_" in name and x >= width / 2) or ("_b_" in name and x <= width / 2):
                raise Failure(f"LEF: pin {name} is on the wrong side of the centre")
    if abs(centre("clk") - width / 2) > 1.0:
        raise Failure("LEF: clk is not at the centre of the edge")

    # Obstructions: M1 to M6 over the whole outline, but for the access band on M4 and M5
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        top = height - ACCESS_BAND_UM if layer in ("M4", "M5") else height
        if not any(max(abs(a - b) for a, b in zip(box, (0.0, 0.0, width, top))) < 1e-6 for box in obstructions.get(layer, [])):
            raise Failure(f"LEF: {layer} is not obstructed from 0 to {top:.3f} um over the whole width")

    # Supplies on M7 over the full height
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, {}).get("shapes", [])
        if not shapes or any(layer != "M7" or ly != 0.0 or uy != height for layer, _, ly, _, uy in shapes):
            raise Failure(f"LEF: {net} has no M7 stripes over the full height")


# Liberty

def groups(text, kind):
    """(name, body) of each group of a kind, with nested braces."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\s\")]*)\"?\s*\)\s*\{{", text):
        depth, at = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if not brace:
                raise Failure(f"Liberty: unbalanced braces in {kind} {match[1]}")
            depth += 1 if brace[0] == "{" else -1
            at = brace.end()
        found.append((match[1], text[match.end():at - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", body, re.M)
    return match[1].strip() if match else None


def top_level(body):
    """The body without its nested groups."""
    out, depth = [], 0
    for char in body:
        depth += char == "{"
        if depth == 0:
            out.append(char)
        depth -= char == "}"
    return "".join(out)


def read_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    libraries = groups(text, "library")
    if len(libraries) != 1:
        raise Failure("Liberty: not one library group")
    library_name, library = libraries[0]
    widths = {name: int(attribute(body, "bit_width")) for name, body in groups(library, "type")}
    cells = [body for name, body in groups(library, "cell") if name == MACRO]
    if not cells:
        raise Failure(f"Liberty: no cell {MACRO}")
    pins = {}
    for kind in ("pin", "bus"):
        for name, body in groups(cells[0], kind):
            own = top_level(body)
            width = 1
            if kind == "bus":
                bus_type = attribute(own, "bus_type")
                if bus_type not in widths:
                    raise Failure(f"Liberty: bus {name} has an unknown bus_type {bus_type}")
                width = widths[bus_type]
            arcs = []
            for _, timing in groups(body, "timing"):
                values = {}
                for table in ("cell_rise", "cell_fall"):
                    found = [body for _, body in groups(timing, table)]
                    if found:
                        values[table] = [float(v) for v in re.search(r'values\s*\(\s*"([^"]+)"', found[0])[1].split(",")]
                arcs.append({"related": attribute(timing, "related_pin"), "type": attribute(timing, "timing_type"),
                             **values})
            pins[name] = {"direction": attribute(own, "direction"), "width": width, "arcs": arcs,
                          "capacitance": attribute(own, "capacitance")}
    return library_name, library, pins


def check_liberty_timing(corner, library_name, library, pins):
    name, volts, celsius = CORNERS[corner]
    if not library_name.endswith(f"_{name}"):
        raise Failure(f"Liberty {corner}: library {library_name} does not end in the kit's corner name {name}")
    if attribute(library, "time_unit") != "1ns" or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", library):
        raise Failure(f"Liberty {corner}: units are not ns and pF")
    if float(attribute(library, "nom_voltage")) != volts or float(attribute(library, "nom_temperature")) != celsius:
        raise Failure(f"Liberty {corner}: not at {volts} V and {celsius} C")
    for pin, data in pins.items():
        spec = next((value for prefix, value in LATEST_PS.items() if pin.startswith(prefix)), None)
        if spec is None:
            if data["arcs"]:
                raise Failure(f"Liberty {corner}: {pin} has timing arcs, but the specification gives it none")
            continue
        related, latest = spec
        arcs = data["arcs"]
        if len(arcs) != 2 or any(arc["related"] != related or arc["type"] != "rising_edge" for arc in arcs):
            raise Failure(f"Liberty {corner}: {pin} needs a latest and an earliest rising_edge arc from {related}")
        at_zero = sorted(min(arc["cell_rise"][0], arc["cell_fall"][0]) * 1000 for arc in arcs)
        most = max(max(arc["cell_rise"][0], arc["cell_fall"][0]) * 1000 for arc in arcs)
        if abs(most - latest) > 0.01 or abs(at_zero[1] - latest) > 0.01:
            raise Failure(f"Liberty {corner}: {pin} is valid {most:.2f} ps after {related} at no load, not {latest:.0f}")
        if not 0.2 * latest <= at_zero[0] < latest:
            raise Failure(f"Liberty {corner}: {pin} changes {at_zero[0]:.2f} ps after {related} at the earliest, "
                          f"under 20% of its latest")
    if pins.get("clk", {}).get("capacitance") is None:
        raise Failure(f"Liberty {corner}: clk has no capacitance")


# Stub

def read_stub(text, body_allowed=False):
    text = re.sub(r"//.*", "", text)
    module = re.search(rf"\bmodule\s+{MACRO}\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        raise Failure(f"stub: no module {MACRO}")
    if module[2].strip() and not body_allowed:
        raise Failure("stub: the module has a body; it must declare its ports only")
    ports = {}
    for declaration in module[1].split(","):
        found = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not found:
            raise Failure(f"stub: cannot read the port declaration '{declaration.strip()}'")
        direction, high, low, name = found.groups()
        if high is not None and int(low) != 0:
            raise Failure(f"stub: {name} does not count from bit 0")
        ports[name] = {"direction": direction, "width": int(high) + 1 if high is not None else 1}
    return ports


# Comparison

def bit_directions(ports):
    return {bit: port["direction"] for name, port in ports.items() for bit in expand(name, port["width"])}


def compare(views):
    """views: {label: {bit: direction}}; every view has the same bits with the same directions."""
    labels = list(views)
    reference = views[labels[0]]
    for label in labels[1:]:
        other = views[label]
        missing = sorted(set(reference) - set(other))
        extra = sorted(set(other) - set(reference))
        if missing or extra:
            raise Failure(f"{label} against {labels[0]}: missing {missing[:4]}, extra {extra[:4]}"
                          f" ({len(missing)} and {len(extra)})")
        wrong = sorted(bit for bit in reference if reference[bit] != other[bit])
        if wrong:
            raise Failure(f"{label} against {labels[0]}: directions differ at {wrong[:4]} ({len(wrong)})")


def check(folder, model=None):
    lef_pins, obstructions, size = read_lef((folder / f"{MACRO}.lef").read_text())
    views = {"LEF": lef_signal_pins(lef_pins)}
    check_lef_geometry(lef_pins, obstructions, size)
    for corner in CORNERS:
        library_name, library, pins = read_liberty((folder / f"{MACRO}_{corner}.lib").read_text())
        check_liberty_timing(corner, library_name, library, pins)
        views[f"Liberty {corner}"] = bit_directions(pins)
    views["stub"] = bit_directions(read_stub((folder / f"{MACRO}_stub.v").read_text()))
    if model:
        views["model"] = bit_directions(read_stub(model.read_text(), body_allowed=True))
    compare(views)
    return len(views["LEF"])


# Bad inputs

def run_case(case, folder):
    """A case names a view, one text edit to it (\\n for a line break), and words that the failure must contain."""
    fields = {}
    for line in case.read_text().splitlines():
        if found := re.match(r"(\w+):\s?(.*)$", line):
            fields[found[1]] = found[2].replace("\\n", "\n")
    for key in ("view", "replace", "with", "expect"):
        if key not in fields:
            raise Failure(f"case {case.name}: no '{key}:' line")
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for view in folder.glob(f"{MACRO}*"):
            (scratch / view.name).write_text(view.read_text())
        target = scratch / fields["view"]
        text = target.read_text()
        if text.count(fields["replace"]) != 1:
            raise Failure(f"case {case.name}: the text to replace is not found exactly once in {fields['view']}")
        target.write_text(text.replace(fields["replace"], fields["with"]))
        try:
            check(scratch)
        except Failure as failure:
            if fields["expect"] not in str(failure):
                raise Failure(f"case {case.name} failed for another reason: {failure}")
            return str(failure)
    raise Failure(f"case {case.name}: the check passed on a bad input")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "views", help="folder of the LEF, Liberty and stub")
    parser.add_argument("--model", type=Path, help="a behavioural model whose ports are compared too")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests/cases/phy_views",
                        help="bad inputs, each of which must fail")
    args = parser.parse_args()
    try:
        count = check(args.views, args.model)
        print(f"PASS views: {count} signal pins agree in LEF, Liberty (SS, TT, FF) and stub")
        cases = sorted(args.cases.glob("*.case"))
        if not cases:
            raise Failure(f"no bad inputs in {args.cases}")
        for case in cases:
            print(f"PASS {case.name} fails as it must: {run_case(case, args.views)}")
    except (Failure, OSError, ValueError, TypeError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
