#!/usr/bin/env python3
"""Figures of release 1.3's functional ECO: release 1.2's final DEF against 1.3's, with the reports
of the patch (flow/eco13_patch.py), the ECO stage (flow/eco13.tcl) and the final slack
(flow/eco13_finish.tcl).

Cells are compared by instance name, fill (FILLER*, DECAP*) aside: added and removed by master, and
among the cells that both hold, those that moved or changed master. Spares (spare_*, tie cells
aside) count as used where an output pin is on a net. A net is rerouted where its wires or vias
differ (flow/metal_eco_wires.py reads them). The placed cell area is the sum of the masters' LEF
sizes, fill aside.

    flow/eco13_report.py --before 1.2.def --after 1.3.def --lef LEFS... --patch patch.rpt
        --stage eco13.rpt --repair repair.rpt --slack slack.rpt --out REPORT
"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_wires  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}


def read_components(path):
    """Per instance: (master, x, y, orientation); and the pins on nets, as {instance: {pin}}."""
    cells = {}
    connected = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if re.match(r"^COMPONENTS \d+", line):
                    section = "components"
                elif re.match(r"^NETS \d+", line):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"^- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", text)
                if not match:
                    continue
                cells[match.group(1).replace("\\", "")] = (match.group(2), match.group(3), match.group(4), match.group(5))
            else:
                head = text.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst != "PIN":
                        connected.setdefault(inst.replace("\\", ""), set()).add(pin)
    if not cells:
        sys.exit(f"FAIL eco13_report: no components read from {path}")
    return cells, connected


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"^\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro is not None:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def spare_use(cells, connected):
    used = Counter()
    free = Counter()
    for inst, (master, *_rest) in cells.items():
        if not inst.startswith("spare_") or master.startswith("TIE"):
            continue
        if connected.get(inst, set()) & OUTPUT_PINS:
            used[master] += 1
        else:
            free[master] += 1
    return used, free


def section_lines(path, start, stop=None):
    """Lines of a report from the one that starts with START up to one that starts with STOP."""
    lines = []
    taking = False
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith(start):
            taking = True
        elif taking and stop is not None and not line.startswith("  ") and re.match(stop, line):
            break
        if taking:
            lines.append(line)
    if not lines:
        sys.exit(f"FAIL eco13_report: no section '{start}' in {path}")
    return lines


def counted(counter):
    return ", ".join(f"{master} {count}" for master, count in sorted(counter.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("--before", "--after", "--patch", "--stage", "--repair", "--slack", "--out"):
        parser.add_argument(name, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    before, before_pins = read_components(args.before)
    after, after_pins = read_components(args.after)
    sizes = read_sizes(args.lef)
    for master in {entry[0] for entry in list(before.values()) + list(after.values())}:
        if master not in sizes:
            sys.exit(f"FAIL eco13_report: no LEF size for {master}")

    kept = [name for name in before if name in after and not FILL.match(before[name][0])]
    added = [name for name in after if name not in before and not FILL.match(after[name][0])]
    removed = [name for name in before if name not in after and not FILL.match(before[name][0])]
    moved = [name for name in kept if before[name][1:] != after[name][1:]]
    resized = [name for name in kept if before[name][0] != after[name][0]]
    patch_cells = set()
    for line in open(args.stage):
        match = re.match(r"^placed (\S+) ", line)
        if match:
            patch_cells.add(match.group(1).replace("\\", ""))
    added_patch = Counter(after[name][0] for name in added if name in patch_cells)
    added_repair = Counter(after[name][0] for name in added if name not in patch_cells)

    def area(cells):
        return sum(sizes[master] for master, *_rest in cells.values() if not FILL.match(master))

    area_before = area(before)
    area_after = area(after)
    used_before, free_before = spare_use(before, before_pins)
    used_after, free_after = spare_use(after, after_pins)

    routing_before, _, units = metal_eco_wires.read_routing(args.before)
    routing_after, _, _ = metal_eco_wires.read_routing(args.after)
    rerouted = [name for name in set(routing_before) | set(routing_after)
                if routing_before.get(name) != routing_after.get(name)]

    endpoints = section_lines(args.patch, "changed endpoints:", r"^\S")
    registers = section_lines(args.patch, "new registers and clock gates:", r"^\S")
    removed_registers = section_lines(args.stage, "registers of 1.2 that 1.3 no longer has:", r"^\S")
    returned = section_lines(args.stage, "spare cells of 1.2 returned to the pool:", r"^\S")
    chains = [line for line in open(args.stage) if line.startswith(("chain:", "register "))]
    slack = open(args.slack).read().rstrip("\n")

    with open(args.out, "w") as out:
        out.write("Release 1.3's functional ECO on release 1.2's final layout (flow/eco13_report.py)\n")
        out.write(f"before: {args.before}\nafter:  {args.after}\n\n")
        out.write("\n".join(endpoints) + "\n")
        out.write("\n".join(registers) + "\n")
        out.write("".join(chains))
        out.write("\n".join(removed_registers) + "\n\n")
        out.write(f"cells added: {len(added)} (fill aside)\n")
        out.write(f"  by the patch, {sum(added_patch.values())}: {counted(added_patch)}\n")
        out.write(f"  by the repair, {sum(added_repair.values())}: {counted(added_repair)}\n")
        out.write(f"cells removed: {len(removed)}: {counted(Counter(before[name][0] for name in removed))}\n")
        for name in sorted(removed):
            out.write(f"  {name} {before[name][0]}\n")
        out.write(f"cells of 1.2 moved: {len(moved)}\n")
        for name in sorted(moved)[:50]:
            out.write(f"  {name}: {' '.join(map(str, before[name][1:]))} -> {' '.join(map(str, after[name][1:]))}\n")
        out.write(f"cells of 1.2 resized: {len(resized)}\n")
        for name in sorted(resized)[:50]:
            out.write(f"  {name}: {before[name][0]} -> {after[name][0]}\n")
        out.write("\n".join(returned) + "\n")
        out.write(f"spares in use: {sum(used_before.values())} in 1.2, {sum(used_after.values())} in 1.3 ({counted(used_after)})\n")
        out.write(f"spares free: {sum(free_before.values())} in 1.2, {sum(free_after.values())} in 1.3 ({counted(free_after)})\n\n")
        out.write(f"nets rerouted (wires or vias differ): {len(rerouted)} of {len(set(routing_before) | set(routing_after))}\n")
        out.write(f"placed cell area, fill aside: {area_before:.3f} um2 in 1.2, {area_after:.3f} um2 in 1.3, "
                  f"{area_after - area_before:+.3f} um2\n\n")
        out.write("repair: " + open(args.repair).readline())
        out.write("worst slack of each mode in the flow (ps), extracted, after fill\n" + slack + "\n")
    print(f"eco13_report: {len(endpoints) - 1} changed inputs, {len(added)} cells added, {len(removed)} removed, "
          f"{len(moved)} moved, {len(rerouted)} nets rerouted; report {args.out}")
    if moved:
        print(f"FAIL eco13_report: {len(moved)} cells of 1.2 moved")
        sys.exit(1)


if __name__ == "__main__":
    main()
