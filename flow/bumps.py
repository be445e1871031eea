#!/usr/bin/env python3
"""Power bump map of d2dcap, written as the feed points of the static IR-drop analysis.

Bumps stand on a square grid over the block, VDD and VSS alternating in a checkerboard. Each
pad feeds the M9 straps of its own net that run under it. No core-rail bump stands over the
PHY, whose area carries the link's signal bumps, and the grid's phase puts a full row of VDD
and VSS bumps just north of the PHY keep-out. The grid is read from the floorplan's DEF.
"""

import argparse
import re
import sys

PITCH = 40.0
PAD = 20.0


def fail(message):
    sys.exit(f"bumps.py: {message}")


def read_def(path, phy_instance):
    units = None
    die = None
    phy = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "-" and len(words) > 2 and words[1] == phy_instance:
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", line)
                if not match:
                    fail(f"{phy_instance} is not placed in {path}")
                phy = {
                    "master": words[2],
                    "x": float(match.group(2)),
                    "y": float(match.group(3)),
                    "halo_top": float(halo.group(4)) if halo else 0.0,
                }
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match and net in straps:
                    x1 = float(match.group(2))
                    y1 = float(match.group(3))
                    x2 = x1 if match.group(4) == "*" else float(match.group(4))
                    y2 = y1 if match.group(5) == "*" else float(match.group(5))
                    if x1 != x2:
                        fail(f"an M9 stripe of {net} in {path} is not vertical")
                    straps[net].append((x1, min(y1, y2), max(y1, y2), float(match.group(1))))
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if phy is None:
        fail(f"{path} has no instance {phy_instance}")
    for name, found in straps.items():
        if not found:
            fail(f"{path} has no M9 straps on {name}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    phy = {key: (value * scale if isinstance(value, float) else value) for key, value in phy.items()}
    straps = {name: [(x * scale, y1 * scale, y2 * scale, width * scale) for x, y1, y2, width in found]
              for name, found in straps.items()}
    return die, phy, straps


def macro_size(lef_path, master):
    in_macro = False
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                in_macro = True
            elif in_macro and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    fail(f"{lef_path} has no size for {master}")


def bump_map(die, phy, phy_size, straps):
    die_lx, die_ly, die_ux, die_uy = die
    phy_lx = phy["x"]
    phy_ly = phy["y"]
    phy_ux = phy_lx + phy_size[0]
    phy_uy = phy_ly + phy_size[1]
    keepout_uy = phy_uy + phy["halo_top"]

    # Phase: the first row's pads sit just north of the keep-out; columns centred on the die
    row_y0 = keepout_uy + PAD / 2
    columns = int((die_ux - die_lx) // PITCH)
    column_x0 = die_lx + ((die_ux - die_lx) - (columns - 1) * PITCH) / 2
    first_row = -int((row_y0 - die_ly - PAD / 2) // PITCH)
    last_row = int((die_uy - PAD / 2 - row_y0) // PITCH)

    bumps = []
    for row in range(first_row, last_row + 1):
        y = row_y0 + row * PITCH
        for column in range(columns):
            x = column_x0 + column * PITCH
            over_phy = x + PAD / 2 > phy_lx and x - PAD / 2 < phy_ux and y - PAD / 2 < phy_uy
            if over_phy:
                continue
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            points = []
            for strap_x, strap_ly, strap_uy, width in straps[net]:
                if abs(strap_x - x) > PAD / 2 - width / 2:
                    continue
                # The pad lands on the whole length of the strap under it: square feed points of the
                # strap's width, side by side along that length
                count = max(1, int(PAD // width))
                for index in range(count):
                    point_y = y - count * width / 2 + width * (index + 0.5)
                    if strap_ly <= point_y <= strap_uy:
                        points.append((strap_x, point_y))
            bumps.append((net, x, y, points))
    return bumps, row_y0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the power grid")
    parser.add_argument("--lef", required=True, help="LEF of the PHY macro")
    parser.add_argument("--phy", default="u_phy", help="instance name of the PHY")
    parser.add_argument("--out", required=True, help="TOML file with [power] sources")
    parser.add_argument("--report", help="text file with one line a bump")
    args = parser.parse_args()

    die, phy, straps = read_def(args.def_path, args.phy)
    phy_size = macro_size(args.lef, phy["master"])
    bumps, row_y0 = bump_map(die, phy, phy_size, straps)

    empty = [bump for bump in bumps if not bump[3]]
    if empty:
        net, x, y, _ = empty[0]
        fail(f"{len(empty)} bumps have no M9 strap of their net under the pad, the first {net} at {x:.1f} {y:.1f}")

    with open(args.out, "w") as out:
        out.write(f"# Power bumps of d2dcap as feed points on the M9 straps. Written by flow/bumps.py from {args.def_path}.\n")
        out.write(f"# {PITCH:.0f} um checkerboard, {PAD:.0f} um pads, none over the PHY.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = [point for bump in bumps if bump[0] == net for point in bump[3]]
            out.write(f"sources.{net} = [\n")
            for x, y in points:
                out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    if args.report:
        with open(args.report, "w") as report:
            report.write("net x_um y_um feed_points\n")
            for net, x, y, points in bumps:
                report.write(f"{net} {x:.1f} {y:.1f} {len(points)}\n")
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in ("VDD", "VSS")}
    print(f"bumps.py: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, the row north of the PHY keep-out at {row_y0:.1f} um")


if __name__ == "__main__":
    main()
