#!/usr/bin/env python3
"""Functional patch of release 1.1's layout for a metal-only ECO: flow/netlist_patch.py, with the
layout's spare cells (spare_*) left out of the comparison, since they carry no function and the new
netlist has none of them. The new netlist is the one synthesized with the spare cells' masters alone
(flow/spare_library.py), so the gates that the patch copies are of those masters, and the ECO stage
builds each from a spare cell. Arguments as flow/netlist_patch.py's.

That synthesis splits some register groups among its clock gates otherwise than the layout does,
since it sizes with other cells. netlist_patch.py then lists such a gate as new, though its enable is
a net of the layout and no register's clock pin takes its output (the patch never changes a clock
pin). Such gates, and copied logic that fed only them, are dropped from the patch here. The sign-off's
equivalence check proves every register's clock gate enable against the new RTL."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402

SPARE_PREFIX = "spare_"
read_netlist = netlist_patch.Netlist._read


def read_without_spares(self, path):
    read_netlist(self, path)
    spares = [inst for inst in self.cells if inst.startswith(SPARE_PREFIX)]
    for inst in spares:
        del self.cells[inst]
        del self.pins[inst]
    if spares:
        print(f"spare_patch: {len(spares)} spare cells of {path} left out")


OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "L", "H"}
ENTRY = re.compile(r"^  \{(?:\{(.*?)\}|([^{}\s]+)) (\S+) (.*)\}$")


def drop_unused(tcl_path, report_path):
    """Drops new clock gates and copied logic whose output no kept entry reads."""
    sections = {}
    order = []
    current = None
    header = []
    for line in open(tcl_path).read().splitlines():
        match = re.match(r"^set (patch_\w+) \{$", line)
        if match:
            current = match.group(1)
            sections[current] = []
            order.append(current)
            continue
        if line == "}":
            current = None
            continue
        if current is None:
            header.append(line)
            continue
        entry = ENTRY.match(line)
        if not entry:
            sys.exit(f"FAIL spare_patch: unparsed line of {tcl_path}: {line[:100]}")
        name = entry.group(1) if entry.group(1) is not None else entry.group(2)
        sections[current].append((name, entry.group(3), entry.group(4), line))
    kinds = {name: rest for name, _, rest, _ in sections["patch_cells"]}
    outputs = {}
    for name, pin, ref, _ in sections["patch_pins"]:
        if pin in OUTPUT_PINS:
            outputs.setdefault(name, []).extend(re.findall(r"new:([^|{}\s]+)", ref))
    dropped = set()
    while True:
        read = set()
        for name, pin, ref, _ in sections["patch_pins"]:
            if name not in dropped and pin not in OUTPUT_PINS:
                read.update(re.findall(r"new:([^|{}\s]+)", ref))
        for section in ("patch_endpoints", "patch_clocks"):
            for name, _, ref, _ in sections[section]:
                if name not in dropped:
                    read.update(re.findall(r"new:([^|{}\s]+)", ref))
        more = {name for name, kind in kinds.items() if name not in dropped and kind in ("gate", "logic")
                and not any(net in read for net in outputs.get(name, []))}
        if not more:
            break
        dropped |= more
    with open(tcl_path, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write("# flow/spare_patch.py dropped the entries of %d clock gates and copied gates that drive nothing\n"
                  % len(dropped))
        for section in order:
            out.write(f"set {section} {{\n")
            for name, _, _, line in sections[section]:
                if name in dropped:
                    continue
                # Copied gates are named eco11_N by netlist_patch.py, as release 1.1's own patch gates
                # are in the layout: the patch's labels take another prefix
                if kinds.get(name) in ("gate", "logic") and name.startswith("eco11_"):
                    label = "metal_eco_" + name[len("eco11_"):]
                    line = line.replace("{{" + name + "}", "{{" + label + "}", 1) if line.startswith("  {{") \
                        else line.replace("{" + name + " ", "{" + label + " ", 1)
                out.write(line + "\n")
            out.write("}\n")
    gates = sorted(name for name in dropped if kinds[name] == "gate")
    logic = sorted(name for name in dropped if kinds[name] == "logic")
    with open(report_path, "a") as report:
        report.write(f"dropped by flow/spare_patch.py, as they drive nothing that the patch keeps: "
                     f"{len(gates)} clock gates, {len(logic)} copied gates\n")
    kept = [(name, kind) for name, kind in kinds.items() if name not in dropped]
    print(f"spare_patch: {len(kept)} cells kept, {len(gates)} clock gates and {len(logic)} copied gates dropped")


netlist_patch.Netlist._read = read_without_spares
netlist_patch.main()
arguments = sys.argv[1:]
drop_unused(arguments[arguments.index("--tcl") + 1], arguments[arguments.index("--report") + 1])
