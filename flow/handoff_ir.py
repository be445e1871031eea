#!/usr/bin/env python3
"""IR drop report of the hand-off from the voltages of flow/handoff_ir.tcl, and the drawing that flow/ir_map.py renders."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

SUPPLY = 0.63
TILE_UM = 2.0
BINS = 10
# Colours of the drop bins, from no drop (blue) to the worst (red)
COLOURS = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8",
           "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]
PANEL_GAP_UM = 40.0


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_voltages(path, net):
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = [field.strip().lower() for field in next(rows, [])]
        try:
            columns = [header.index(key) for key in ("instance", "x location", "y location", "voltage")]
        except ValueError:
            raise Failure(f"{path}: unread header {header}")
        pins = []
        for row in rows:
            try:
                instance, x, y, volts = (row[index] for index in columns)
                volts = float(volts)
                pins.append((plain(instance.strip()), float(x), float(y),
                             (SUPPLY - volts if net == "VDD" else volts) * 1000.0))
            except (ValueError, IndexError):
                raise Failure(f"{path}: unread line {row}")
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


def read_macros(path):
    macros = {}
    with open(path) as text:
        rows = csv.DictReader(text, delimiter="\t")
        for row in rows:
            macros[plain(row["instance"])] = {
                "master": row["master"], "power": float(row["power_mw"]),
                "box": tuple(float(row[key]) for key in ("lx", "ly", "ux", "uy"))}
    if not macros:
        raise Failure(f"{path}: no macros")
    return macros


def read_bumps(path):
    """Bump centres from the feed points of the map: points within one pad of each other form one bump."""
    bumps = {"VDD": [], "VSS": []}
    net = None
    for line in path.read_text().splitlines():
        if found := re.match(r"^sources\.(\w+)\s*=", line):
            net = found[1]
        elif found := re.match(r'^\s*\[\s*"M9",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]', line):
            bumps.setdefault(net, []).append((float(found[1]), float(found[2])))
    centres = {}
    for net, points in bumps.items():
        groups = []
        for x, y in points:
            for group in groups:
                if abs(group[0][0] - x) <= 20.0 and abs(group[0][1] - y) <= 20.0:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        centres[net] = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
                        for group in groups]
    if not centres.get("VDD") or not centres.get("VSS"):
        raise Failure(f"{path}: no bumps of VDD or VSS")
    return centres


def read_power(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[words[0]] = float(words[4])
    if "Total" not in rows or "Macro" not in rows:
        raise Failure(f"{path}: no Total or Macro row")
    return rows


def pct(millivolts):
    return 100.0 * millivolts / (SUPPLY * 1000.0)


def write_report(voltages, macros, power, limit_pct, args):
    limit_mv = SUPPLY * 1000.0 * limit_pct / 100.0
    cells_w = power["Total"] - power["Macro"]
    macros_w = sum(macro["power"] for macro in macros.values()) / 1000.0
    lines = ["# d2dcap static IR drop at SS (0.63 V), mode func"]
    lines += [f"# {line}" for line in args.source.read_text().splitlines()]
    lines += [f"# feed points {args.bumps}; pin voltages {args.data}/VDD.csv and VSS.csv of flow/handoff_ir.tcl;",
              "# written by flow/handoff_ir.py",
              "#",
              "# Macros draw the specification's powers for IR analysis (estimates), cells a static estimate",
              "# at the default activity of the timer. This is the flow's own analysis; the sign-off",
              "# command's figure, with the bench's activity, stands in the run record.",
              "",
              f"limit {limit_pct:.1f}% of the supply on each rail ({limit_mv:.1f} mV), ir_drop_pct of {args.limits}",
              f"power analysed {1000 * (cells_w + macros_w):.1f} mW: cells {1000 * cells_w:.1f} mW, "
              f"macros {1000 * macros_w:.1f} mW",
              ""]

    lines.append("Worst drop of each rail")
    lines.append(f"{'rail':<5} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'nodes':>8}  {'at':<40} {'x um':>8} {'y um':>8}  limit")
    for net in ("VDD", "VSS"):
        pins = voltages[net]
        worst = max(pins, key=lambda pin: pin[3])
        mean = sum(pin[3] for pin in pins) / len(pins)
        verdict = "over" if worst[3] > limit_mv else "within"
        lines.append(f"{net:<5} {worst[3]:>9.2f} {pct(worst[3]):>8.2f} {mean:>8.2f} {len(pins):>8}  "
                     f"{worst[0]:<40} {worst[1]:>8.2f} {worst[2]:>8.2f}  {verdict}")
    lines.append("")

    lines.append("Drop at the PHY supply pins (u_phy, 45 mW). The analysis reports one node for each macro, at")
    lines.append("the place given; the SRAMs' figures below are that node's drop too.")
    lines.append(f"{'rail':<5} {'worst mV':>9} {'worst %':>8} {'nodes':>6} {'x um':>8} {'y um':>8}  limit")
    for net in ("VDD", "VSS"):
        pins = [pin for pin in voltages[net] if pin[0] == "u_phy"]
        if not pins:
            raise Failure(f"no pin of u_phy on {net}")
        worst = max(pins, key=lambda pin: pin[3])
        lines.append(f"{net:<5} {worst[3]:>9.2f} {pct(worst[3]):>8.2f} {len(pins):>6} {worst[1]:>8.2f} {worst[2]:>8.2f}  "
                     f"{'over' if worst[3] > limit_mv else 'within'}")
    lines.append("")

    lines.append("Drop at each SRAM")
    lines.append(f"{'instance':<40} {'master':<18} {'mW':>4} {'VDD mV':>7} {'VDD %':>6} {'VSS mV':>7} {'VSS %':>6}")
    sram = sorted(name for name, macro in macros.items() if macro["master"] != "d2d_rxphy")
    for name in sram:
        figures = []
        for net in ("VDD", "VSS"):
            drops = [pin[3] for pin in voltages[net] if pin[0] == name]
            if not drops:
                raise Failure(f"no pin of {name} on {net}")
            figures += [max(drops), pct(max(drops))]
        macro = macros[name]
        lines.append(f"{name:<40} {macro['master']:<18} {macro['power']:>4.1f} "
                     f"{figures[0]:>7.2f} {figures[1]:>6.2f} {figures[2]:>7.2f} {figures[3]:>6.2f}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_ir: {len(sram)} SRAMs, worst VDD {pct(max(p[3] for p in voltages['VDD'])):.2f}%, "
          f"VSS {pct(max(p[3] for p in voltages['VSS'])):.2f}% in {args.out}")


def write_drawing(voltages, macros, bumps, die, source, path):
    """Two panels, VDD above and VSS below, each the die in tiles coloured by their worst pin's drop;
    the analysis gives each macro one node, whose drop fills the macro's outline."""
    worst = max(pin[3] for net in voltages for pin in voltages[net])
    step = worst / BINS if worst > 0 else 1.0
    lx, ly, ux, uy = die
    height = uy - ly
    legend_x = ux + 20.0
    rows = [f"layer\tbin{index}\t{colour}\tfill" for index, colour in enumerate(COLOURS)]
    rows += ["layer\tcanvas\t#ffffff\tframe", "layer\toutline\t#000000\tframe", "layer\tmacro\t#404040\tframe",
             "layer\tbump_VDD\t#ffffff\tframe", "layer\tbump_VSS\t#000000\tframe", "layer\ttext\t#000000\ttext"]
    rows.append(f"box\tcanvas\t{lx - 5:.3f}\t{ly - 5:.3f}\t{legend_x + 240:.3f}\t{uy + height + PANEL_GAP_UM + 20:.3f}")
    for panel, net in enumerate(("VSS", "VDD")):
        dy = panel * (height + PANEL_GAP_UM)
        tiles = {}
        nodes = {}
        for instance, x, y, drop in voltages[net]:
            if instance in macros:
                nodes[instance] = max(nodes.get(instance, 0.0), drop)
                continue
            key = (int((x - lx) // TILE_UM), int((y - ly) // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        for (column, row), drop in sorted(tiles.items()):
            index = min(BINS - 1, int(drop / step))
            x0 = lx + column * TILE_UM
            y0 = ly + row * TILE_UM + dy
            rows.append(f"box\tbin{index}\t{x0:.3f}\t{y0:.3f}\t{x0 + TILE_UM:.3f}\t{y0 + TILE_UM:.3f}")
        rows.append(f"box\toutline\t{lx:.3f}\t{ly + dy:.3f}\t{ux:.3f}\t{uy + dy:.3f}")
        for name, macro in macros.items():
            mx0, my0, mx1, my1 = macro["box"]
            if name in nodes:
                index = min(BINS - 1, int(nodes[name] / step))
                rows.append(f"box\tbin{index}\t{mx0:.3f}\t{my0 + dy:.3f}\t{mx1:.3f}\t{my1 + dy:.3f}")
            rows.append(f"box\tmacro\t{mx0:.3f}\t{my0 + dy:.3f}\t{mx1:.3f}\t{my1 + dy:.3f}")
        for bump_net in ("VDD", "VSS"):
            for x, y in bumps[bump_net]:
                rows.append(f"box\tbump_{bump_net}\t{x - 10:.3f}\t{y - 10 + dy:.3f}\t{x + 10:.3f}\t{y + 10 + dy:.3f}")
        net_worst = max(pin[3] for pin in voltages[net])
        rows.append(f"text\ttext\t{lx:.3f}\t{uy + dy + 6:.3f}\t{net}: worst {net_worst:.1f} mV "
                    f"({pct(net_worst):.2f}% of 0.63 V)")
    # Legend right of the panels
    for index in range(BINS):
        y0 = ly + index * 18.0
        rows.append(f"box\tbin{index}\t{legend_x:.3f}\t{y0:.3f}\t{legend_x + 14:.3f}\t{y0 + 14:.3f}")
        rows.append(f"text\ttext\t{legend_x + 18:.3f}\t{y0 + 4:.3f}\t{index * step:.1f} to {(index + 1) * step:.1f} mV "
                    f"({pct(index * step):.2f} to {pct((index + 1) * step):.2f}%)")
    notes = [f"drop at SS: worst pin of each {TILE_UM:.0f} um tile,", "one node for each macro",
             "grey frames: SRAMs and the PHY", "squares: bumps, VDD white, VSS black"]
    for number, note in enumerate(notes):
        rows.append(f"text\ttext\t{legend_x:.3f}\t{ly + BINS * 18.0 + 8 + (len(notes) - number) * 10:.3f}\t{note}")
    # Commit and layout, from the source record
    record = source.read_text().splitlines()
    commit = next((line.split()[1][:12] + " " + line[line.find("("):] for line in record if line.startswith("commit ")), None)
    layout = next((line for line in record if line.startswith("layout ")), None)
    if commit is None or layout is None or "sha256" not in layout:
        raise Failure(f"{source}: no commit or layout line")
    stamp = [f"commit {commit}", f"DEF {layout.split()[1]}", f"sha256 {layout.split('sha256')[1].strip()[:16]}..."]
    for number, line in enumerate(stamp):
        rows.append(f"text\ttext\t{legend_x:.3f}\t{uy + height + PANEL_GAP_UM - 30 - number * 10:.3f}\t{line}")
    path.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--data", type=Path, required=True, help="the folder that flow/handoff_ir.tcl wrote")
    parser.add_argument("--bumps", type=Path, required=True, help="feed points of the bump map")
    parser.add_argument("--limits", type=Path, required=True, help="the limits file with ir_drop_pct")
    parser.add_argument("--source", type=Path, required=True, help="source.txt of make handoff")
    parser.add_argument("--out", type=Path, required=True, help="the report")
    parser.add_argument("--drawing", type=Path, required=True, help="boxes and texts for flow/ir_map.py")
    args = parser.parse_args()
    try:
        limits = tomllib.loads(args.limits.read_text())
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        if limit_pct is None:
            raise Failure(f"{args.limits}: no ir_drop_pct under [limits]")
        voltages = {net: read_voltages(args.data / f"{net}.csv", net) for net in ("VDD", "VSS")}
        macros = read_macros(args.data / "macros.tsv")
        power = read_power(args.data / "power.rpt")
        die = tuple(float(value) for value in (args.data / "die.txt").read_text().split())
        if len(die) != 4:
            raise Failure(f"{args.data}/die.txt: not four numbers")
        bumps = read_bumps(args.bumps)
        write_report(voltages, macros, power, float(limit_pct), args)
        write_drawing(voltages, macros, bumps, die, args.source, args.drawing)
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_ir: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
