#!/usr/bin/env python3
"""Functional patch of release 1.1's layout for a metal-only ECO: flow/netlist_patch.py, with the
layout's spare cells (spare_*) left out of the comparison, since they carry no function and the new
netlist has none of them. The new netlist is the one synthesized with the spare cells' masters alone
(flow/spare_library.py), so the gates that the patch copies are of those masters, and the ECO stage
builds each from a spare cell. Arguments as flow/netlist_patch.py's.

That synthesis splits some register groups among its clock gates otherwise than the layout does,
since it sizes with other cells. The new netlist is therefore given the layout's grouping before the
comparison (regroup_gates), so that every layout gate's enable is compared with its register's new
one. A new gate that netlist_patch.py still lists as new, whose output no register's clock pin takes
(the patch never changes a clock pin), is dropped here with the copied logic that fed only it. The
sign-off's equivalence check proves every register's clock gate enable against the new RTL."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402

SPARE_PREFIX = "spare_"
read_netlist = netlist_patch.Netlist._read
layout_netlist = []


def layout_groups(layout):
    """Registers of each clock gate of the layout, through the clock tree's buffers."""
    groups = {}
    for inst, master in layout.cells.items():
        if not netlist_patch.GATE.match(master):
            continue
        found = []
        seen = set()
        stack = [layout.resolve(layout.pins[inst]["GCLK"])]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in layout.loads.get(net, []):
                kind = layout.kind(load)
                if kind == "register":
                    found.append(load)
                elif kind == "logic":
                    for out_pin, out_net in layout.pins[load].items():
                        if layout.driver.get(layout.resolve(out_net)) == (load, out_pin):
                            stack.append(layout.resolve(out_net))
        groups[inst] = sorted(found)
    return groups


def regroup_gates(new, layout):
    """Gives the new netlist the layout's grouping of registers under clock gates.

    Synthesis of the spare masters splits some register groups among its clock gates otherwise than
    the layout does, and netlist_patch.py pairs gates by their first register, so a layout gate whose
    first register sits behind another new gate would keep its old enable unseen. Here each layout
    gate gets a copy of the new gate that clocks its first register (same enable, test and clock
    inputs), and that layout gate's registers move to the copy, so that every layout gate's enable is
    compared with the new one. New gates left with no register are removed."""
    gate_of_clock = {}
    for inst, master in new.cells.items():
        if netlist_patch.GATE.match(master):
            gate_of_clock[new.pins[inst]["GCLK"]] = inst
    moved = 0
    copies = 0
    for gate, registers in sorted(layout_groups(layout).items()):
        present = [reg for reg in registers if reg in new.cells and "CLK" in new.pins[reg]]
        if not present:
            continue
        source = gate_of_clock.get(new.pins[present[0]]["CLK"])
        if source is None:
            continue
        copy = f"{gate}__regrouped"
        clock = f"{copy}__gclk"
        new.cells[copy] = new.cells[source]
        new.pins[copy] = dict(new.pins[source])
        new.pins[copy]["GCLK"] = clock
        copies += 1
        for reg in present:
            if gate_of_clock.get(new.pins[reg]["CLK"]) is not None:
                new.pins[reg]["CLK"] = clock
                moved += 1
    used = {new.pins[reg].get("CLK") for reg in new.cells}
    idle = [inst for inst, master in new.cells.items() if netlist_patch.GATE.match(master)
            and not inst.endswith("__regrouped") and new.pins[inst]["GCLK"] not in used]
    for inst in idle:
        del new.cells[inst]
        del new.pins[inst]
    print(f"spare_patch: {copies} clock gates of the layout's grouping in the new netlist, {moved} registers "
          f"moved to them, {len(idle)} new gates left with no register removed")


def read_without_spares(self, path):
    read_netlist(self, path)
    spares = [inst for inst in self.cells if inst.startswith(SPARE_PREFIX)]
    for inst in spares:
        del self.cells[inst]
        del self.pins[inst]
    if spares:
        print(f"spare_patch: {len(spares)} spare cells of {path} left out")
    if layout_netlist:
        regroup_gates(self, layout_netlist[0])


netlist_init = netlist_patch.Netlist.__init__


def init_and_keep(self, path, library):
    netlist_init(self, path, library)
    if not layout_netlist:
        layout_netlist.append(self)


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


# Changed endpoints are found by random words, and a fix whose term is one code of a byte with a few
# other conditions (the lane map's framing) shows in so few of netlist_patch.py's 16,384 bits that
# one direction's endpoint was missed; 131,072 bits show it some twenty times
netlist_patch.WIDTH = 1 << 17
netlist_patch.MASK = (1 << netlist_patch.WIDTH) - 1
netlist_patch.Netlist._read = read_without_spares
netlist_patch.Netlist.__init__ = init_and_keep
netlist_patch.main()
arguments = sys.argv[1:]
drop_unused(arguments[arguments.index("--tcl") + 1], arguments[arguments.index("--report") + 1])
