#!/usr/bin/env python3
"""Wiring that an ECO changed: the routed nets of two DEFs of one design compared net by net.

For each net whose wires or vias differ, the wire length on each layer before and after and the vias
of each kind; the totals by layer give the wire length that the ECO removed and added. Special nets
(the power grid) are compared as well, as the count of their shapes on each layer. Cells are not
compared here (the sign-off's frozen check does that).

    flow/metal_eco_wires.py --before OLD.def --after NEW.def --out REPORT
"""

import argparse
import re
import sys
from collections import Counter, defaultdict


def read_routing(path):
    """Per net: a Counter of its wire segments and vias, and its units; and special net shapes."""
    nets = {}
    special = defaultdict(Counter)
    units = None
    section = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                if re.match(r"^(SPECIAL)?NETS \d+", line):
                    section = "special" if line.startswith("SPECIAL") else "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"^- (\S+)", text)
            if not match:
                continue
            current = match.group(1)
            shapes = parse_shapes(text)
            if section == "nets":
                nets[current] = shapes
            else:
                for (kind, layer, _), count in shapes.items():
                    special[layer][kind] += count
    if units is None:
        sys.exit(f"FAIL wires: no UNITS line in {path}")
    return nets, special, units


def parse_shapes(text):
    """Segments (layer, x1, y1, x2, y2) and vias (name, x, y) of a net's routing, as a Counter."""
    shapes = Counter()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) >= 2:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
                continue
            if token == "RECT":
                close = tokens.index(")", index)
                shapes[("rect", layer, tuple(tokens[index + 2:close]) + tuple(points[-1:]))] += 1
                index = close + 1
                continue
            if token in ("+", ";", "SHAPE", "STRIPE", "COREWIRE", "FOLLOWPIN", "IOWIRE", "RING", "BLOCKWIRE",
                         "FILLWIRE", "DRCFILL", "PADRING", "BLOCKRING", "TAPER", "TAPERRULE", "STYLE",
                         "VIRTUAL", "MASK"):
                index += 1
                if token in ("SHAPE", "TAPERRULE", "STYLE", "MASK"):
                    index += 1
                continue
            if re.match(r"^-?\d+$", token):
                index += 1
                continue
            # A via at the last point
            if points:
                shapes[("via", token, points[-1])] += 1
            index += 1
        for start, end in zip(points, points[1:]):
            if start != end:
                shapes[("wire", layer, (start, end))] += 1
    return shapes


def layer_lengths(shapes, units):
    lengths = Counter()
    vias = Counter()
    for (kind, layer, geometry), count in shapes.items():
        if kind == "wire":
            (x1, y1), (x2, y2) = geometry
            lengths[layer] += count * (abs(x2 - x1) + abs(y2 - y1)) / units
        elif kind == "via":
            vias[layer] += count
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, special_before, units = read_routing(args.before)
    after, special_after, _ = read_routing(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    removed = Counter()
    added = Counter()
    vias_removed = Counter()
    vias_added = Counter()
    lines = []
    for name in changed:
        old_lengths, old_vias = layer_lengths(before.get(name, Counter()), units)
        new_lengths, new_vias = layer_lengths(after.get(name, Counter()), units)
        for layer in set(old_lengths) | set(new_lengths):
            removed[layer] += old_lengths[layer]
            added[layer] += new_lengths[layer]
        for via in set(old_vias) | set(new_vias):
            vias_removed[via] += old_vias[via]
            vias_added[via] += new_vias[via]
        status = "new" if name not in before else ("gone" if name not in after else "changed")
        layers = " ".join(f"{layer} {old_lengths[layer]:.2f}>{new_lengths[layer]:.2f}"
                          for layer in sorted(set(old_lengths) | set(new_lengths)))
        lines.append(f"  {name} ({status}): {layers}")
    with open(args.out, "w") as out:
        out.write(f"# Wiring compared by flow/metal_eco_wires.py\n# before: {args.before}\n# after:  {args.after}\n")
        out.write(f"nets compared: {len(set(before) | set(after))}; nets whose wires or vias changed: {len(changed)}\n\n")
        out.write("layer   removed_um   added_um   change_um\n")
        for layer in sorted(set(removed) | set(added)):
            out.write(f"{layer:<6} {removed[layer]:11.2f} {added[layer]:10.2f} {added[layer] - removed[layer]:+11.2f}\n")
        out.write("\nvia                      removed   added\n")
        for via in sorted(set(vias_removed) | set(vias_added)):
            out.write(f"{via:<24} {vias_removed[via]:7d} {vias_added[via]:7d}\n")
        out.write("\nspecial nets (power grid) shapes by layer, before and after\n")
        same = True
        for layer in sorted(set(special_before) | set(special_after)):
            old = sum(special_before[layer].values())
            new = sum(special_after[layer].values())
            same = same and special_before[layer] == special_after[layer]
            out.write(f"  {layer:<24} {old:8d} {new:8d}\n")
        out.write(f"special nets unchanged: {'yes' if same else 'no'}\n")
        out.write("\nchanged nets, wire length by layer (um) before>after\n")
        out.write("\n".join(lines) + "\n")
    print(f"wires: {len(changed)} nets changed; report {args.out}")


if __name__ == "__main__":
    main()
