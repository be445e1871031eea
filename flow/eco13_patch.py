#!/usr/bin/env python3
"""Functional patch of release 1.2's final layout for release 1.3: flow/netlist_patch.py, with the
layout's netlist read in the names of the RTL.

Release 1.2 built its changes from spare cells. Its spare flops that hold a register keep their
spare_* instance names, and build/metal_eco/final/registers.tsv names the register of each; here
they take that register's name, so that they pair with the new netlist's registers. The spares that
1.2 left unused (no output connected) carry no function and are left out; the spare gates that 1.2
wired in stay, as the logic they are. Synthesis names a register after its RTL signal with a suffix
for its kind of flop (toggle_sent$_DFF_P_), and a register whose reset changed keeps its signal but
not its suffix, so a register of the new netlist that the layout has under another suffix takes the
layout's name.

A register of the layout that the new netlist no longer has is dead logic of 1.3. For the
comparison its output becomes an input of its own, whose word no new net carries, so that nothing
downstream of it is reused. The patch lists such registers in patch_removed_registers, by the
layout's instance name, for the ECO stage to remove them, or to return them to the spare pool where
they are spare flops.

The patch speaks the layout's instance names again (spare flops by their spare_* names), and the
gates that it copies are labelled eco13_N, apart from release 1.1's eco11_N gates in the layout.

    flow/eco13_patch.py --layout 1.2.v --names registers.tsv --new 1.3.v --lib LIBS... --tcl T --report R
"""

import hashlib
import multiprocessing
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402

SPARE_PREFIX = "spare_"
SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
read_netlist = netlist_patch.Netlist._read


def option(name):
    arguments = sys.argv[1:]
    if name not in arguments:
        sys.exit(f"FAIL eco13_patch: {name} is missing")
    return arguments[arguments.index(name) + 1]


def base_name(name):
    match = SUFFIX.match(name)
    return match.group(1) if match else name


class Plain:
    """A netlist as read, without the driver and load tables."""

    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        read_netlist(self, path)


def output_pins(library, master):
    return {pin for pin, entry in library[master].items() if entry[0] == "output"}


names_path = option("--names")
new_path = option("--new")
layout_path = option("--layout")
spare_of_register = {}
for line in open(names_path):
    line = line.rstrip("\n")
    if not line:
        continue
    fields = line.split("\t")
    if len(fields) != 2:
        sys.exit(f"FAIL eco13_patch: unread line of {names_path}: {line}")
    spare_of_register[fields[1]] = fields[0]
if not spare_of_register:
    sys.exit(f"FAIL eco13_patch: {names_path} names no register")

state = {"read": 0, "library": None}
renamed = {}
removed = []
left_out = []
regrouped = []
clock_moves = []
joined = []
new_of_layout = {}
gate_load = {}
gate_load_limit = [0]
gclk_of_new = {}
downstream = [0]


def resolve(netlist, net):
    for _ in range(100):
        if net not in netlist.alias:
            return net
        net = netlist.alias[net]
    sys.exit(f"FAIL eco13_patch: assign loop at {net}")


def gating_of(netlist):
    """Per register whose clock pin a clock gate drives: that gate's enable, clock and test nets."""
    gate_of_clock = {}
    for inst, master in netlist.cells.items():
        if netlist_patch.GATE.match(master):
            gate_of_clock[resolve(netlist, netlist.pins[inst]["GCLK"])] = inst
    result = {}
    for inst, master in netlist.cells.items():
        if netlist_patch.STATE.match(master) and "CLK" in netlist.pins[inst]:
            gate = gate_of_clock.get(resolve(netlist, netlist.pins[inst]["CLK"]))
            if gate is not None:
                pins = netlist.pins[gate]
                result[inst] = (gate, tuple(resolve(netlist, pins.get(pin, "")) for pin in ("ENA", "CLK", "SE")))
    return result


def move_clocks(netlist, new_gating):
    """Registers of one layout gate that the new netlist gates otherwise. Those of one layout gate
    that the new netlist gates alike move together to another layout gate whose first register it
    gates so, where that gate then clocks no more registers than the largest group of the layout
    (patch_clock_moves), in the layout netlist here and in the layout by the ECO stage; else they
    stay with the new netlist's gate, which the patch adds, and their clock pins move to it. A
    gate of the layout is not loaded beyond that size, because it drives its registers without a
    tree and cannot be resized: on the first trial a gate with 16 registers (a 131 ps slew) made
    the launch of its registers 40 ps later."""
    groups = {}
    for inst, (gate, _) in gating_of(netlist).items():
        groups.setdefault(gate, []).append(inst)
    gclk = {gate: resolve(netlist, netlist.pins[gate]["GCLK"]) for gate in groups}
    gate_load.update({gate: len(registers) for gate, registers in groups.items()})
    gate_load_limit[0] = max(gate_load.values(), default=0)
    gate_of_key = {}
    strays = {}
    for gate in sorted(groups):
        registers = sorted(groups[gate])
        keys = [new_gating.get(new_of_layout.get(reg, reg), (None, None))[1] for reg in registers]
        if keys[0] is None:
            continue
        gate_of_key.setdefault(keys[0], gate)
        for reg, key in zip(registers, keys):
            if key is not None and key != keys[0]:
                strays.setdefault((gate, key), []).append(reg)
    for (gate, key), registers in sorted(strays.items()):
        target = gate_of_key.get(key)
        if target is not None and gate_load[target] + len(registers) <= gate_load_limit[0]:
            gate_load[target] += len(registers)
            gate_load[gate] -= len(registers)
            for reg in registers:
                netlist.pins[reg]["CLK"] = gclk[target]
                clock_moves.append((reg, gate, target))
            continue
        # To the new netlist's gate, which the patch adds: the layout netlist leaves the clock pin
        # open for the comparison, which does not compare clock pins
        gate_load[gate] -= len(registers)
        for reg in registers:
            synthesized = new_gating[new_of_layout.get(reg, reg)][0]
            netlist.pins[reg]["CLK"] = f"eco13_regated_{len(clock_moves)}"
            clock_moves.append((reg, gate, "new:" + gclk_of_new[synthesized]))


def prepare_layout(netlist):
    library = state["library"]
    plain_new = Plain(new_path)


    # Spare flops take their register's name
    for register, spare in sorted(spare_of_register.items()):
        if spare not in netlist.cells:
            sys.exit(f"FAIL eco13_patch: spare flop {spare} of {names_path} is not in {layout_path}")
        if register in netlist.cells:
            sys.exit(f"FAIL eco13_patch: {register} is both a spare flop and a cell of {layout_path}")
        netlist.cells[register] = netlist.cells.pop(spare)
        netlist.pins[register] = netlist.pins.pop(spare)
    # Unused spares, tie cells aside, carry no function
    for inst in sorted(netlist.cells):
        if not inst.startswith(SPARE_PREFIX):
            continue
        master = netlist.cells[inst]
        if master not in library:
            sys.exit(f"FAIL eco13_patch: no Liberty cell {master} ({inst})")
        outputs = output_pins(library, master)
        if master.startswith("TIE"):
            continue
        if not any(pin in outputs and net for pin, net in netlist.pins[inst].items()):
            left_out.append(inst)
            del netlist.cells[inst]
            del netlist.pins[inst]

    # Registers by the layout's names
    kept = {inst for inst, master in plain_new.cells.items() if netlist_patch.STATE.match(master)}
    layout_registers = {inst for inst, master in netlist.cells.items() if netlist_patch.STATE.match(master)}
    by_base = {}
    for inst in layout_registers:
        by_base.setdefault(base_name(inst), []).append(inst)
    for inst in sorted(kept - layout_registers):
        found = by_base.get(base_name(inst), [])
        if len(found) == 1 and found[0] not in kept:
            renamed[inst] = found[0]
    kept = {renamed.get(inst, inst) for inst in kept}

    # Registers that 1.3 no longer has: their outputs become inputs of their own
    for inst in sorted(layout_registers - kept):
        master = netlist.cells[inst]
        outputs = output_pins(library, master)
        nets = [net for pin, net in netlist.pins[inst].items() if pin in outputs and net]
        removed.append((spare_of_register.get(inst, inst), inst, master))
        del netlist.cells[inst]
        del netlist.pins[inst]
        for net in nets:
            netlist.ports[net] = "input"

    # Registers that change their clock gate
    new_of_layout.update({name: new_name for new_name, name in renamed.items()})
    for inst, master in plain_new.cells.items():
        if netlist_patch.GATE.match(master):
            gclk_of_new[inst] = resolve(plain_new, plain_new.pins[inst]["GCLK"])
    move_clocks(netlist, gating_of(plain_new))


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
    """Gives the new netlist the layout's grouping of registers under clock gates, as
    flow/spare_patch.py does: netlist_patch.py pairs gates by their first register, so a layout gate
    whose first register sits behind another gate of the new netlist would keep its enable
    uncompared. Each layout gate gets a copy of the new gate that clocks its first register, and the
    layout gate's registers move to the copy; move_clocks has made them alike (the same enable,
    clock and test nets). A new register moves to the copy of a layout gate that gates as its own
    does, so that it needs no new gate. New gates left with no register are removed."""
    gate_of_clock = {}
    for inst, master in new.cells.items():
        if netlist_patch.GATE.match(master):
            gate_of_clock[new.pins[inst]["GCLK"]] = inst

    def gating(reg):
        source = gate_of_clock.get(new.pins[reg].get("CLK"))
        if source is None:
            return None
        pins = new.pins[source]
        return (new.resolve(pins.get("ENA", "")), new.resolve(pins.get("CLK", "")), new.resolve(pins.get("SE", "")))

    copies = 0
    moved = 0
    copy_of_gating = {}
    for gate, registers in sorted(layout_groups(layout).items()):
        present = [reg for reg in registers if reg in new.cells and "CLK" in new.pins[reg]]
        if not present:
            continue
        source = gate_of_clock.get(new.pins[present[0]]["CLK"])
        if source is None:
            continue
        key = gating(present[0])
        copy = f"{gate}__regrouped"
        clock = f"{copy}__gclk"
        new.cells[copy] = new.cells[source]
        new.pins[copy] = dict(new.pins[source])
        new.pins[copy]["GCLK"] = clock
        copies += 1
        copy_of_gating.setdefault(key, (gate, clock, present[0]))
        for reg in present:
            if gating(reg) is None:
                continue
            if gating(reg) != key:
                sys.exit(f"FAIL eco13_patch: {reg} of layout gate {gate} is gated otherwise in the new netlist")
            new.pins[reg]["CLK"] = clock
            moved += 1
    # A new register under a new gate that gates as a layout gate does takes that gate's copy, where
    # its name sorts after the gate's first register, by which netlist_patch.py pairs the gates
    # (all of a gating together, and no layout gate beyond the largest group of the layout)
    layout_registers = {inst for inst in layout.cells if layout.kind(inst) == "register"}
    waiting = {}
    for reg in sorted(new.cells):
        if reg in layout_registers or not netlist_patch.STATE.match(new.cells[reg]) or "CLK" not in new.pins[reg]:
            continue
        key = gating(reg)
        if key is not None and key in copy_of_gating:
            waiting.setdefault(key, []).append(reg)
    for key, registers in sorted(waiting.items()):
        gate, clock, first = copy_of_gating[key]
        if min(registers) < first or gate_load.get(gate, 0) + len(registers) > gate_load_limit[0]:
            continue
        gate_load[gate] = gate_load.get(gate, 0) + len(registers)
        for reg in registers:
            new.pins[reg]["CLK"] = clock
            joined.append((reg, gate))
    used = {new.pins[reg].get("CLK") for reg in new.cells}
    idle = [inst for inst, master in new.cells.items() if netlist_patch.GATE.match(master)
            and not inst.endswith("__regrouped") and new.pins[inst]["GCLK"] not in used]
    for inst in idle:
        del new.cells[inst]
        del new.pins[inst]
    regrouped.extend([copies, moved, len(idle)])
    print(f"eco13_patch: {copies} clock gates of the layout's grouping in the new netlist, {moved} registers "
          f"moved to them, {len(joined)} new registers to a layout gate, {len(idle)} new gates left with no register "
          f"removed")


def prepare_new(netlist):
    for old, name in renamed.items():
        netlist.cells[name] = netlist.cells.pop(old)
        netlist.pins[name] = netlist.pins.pop(old)
    regroup_gates(netlist, state["layout"])


def read_in_layout_names(self, path):
    read_netlist(self, path)
    state["read"] += 1
    if state["read"] == 1:
        prepare_layout(self)
    else:
        prepare_new(self)


netlist_init = netlist_patch.Netlist.__init__


def init_with_library(self, path, library):
    state["library"] = library
    netlist_init(self, path, library)
    state.setdefault("layout", self)


OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "L", "H"}
ENTRY = re.compile(r"^  \{(?:\{(.*?)\}|([^{}\s]+)) (\S+) (.*)\}$")


def rewrite(tcl_path, report_path):
    """The patch in the layout's instance names, without new gates that drive nothing that it keeps,
    copied gates labelled eco13_N, and the removed registers."""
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
            sys.exit(f"FAIL eco13_patch: unparsed line of {tcl_path}: {line[:100]}")
        name = entry.group(1) if entry.group(1) is not None else entry.group(2)
        sections[current].append((name, entry.group(3), entry.group(4), line))

    # New clock gates whose output no register's clock takes (the patch never changes a clock pin),
    # and copied gates that feed only them, as flow/spare_patch.py drops them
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
        # The output of a new gate to which registers of the layout move
        read.update(target[len("new:"):] for _, _, target in clock_moves if target.startswith("new:"))
        more = {name for name, kind in kinds.items() if name not in dropped and kind in ("gate", "logic")
                and not any(net in read for net in outputs.get(name, []))}
        if not more:
            break
        dropped |= more

    labels = {name: "eco13_" + name[len("eco11_"):] for name, kind in kinds.items()
              if kind in ("gate", "logic") and name.startswith("eco11_")}
    removed_names = {name for _, name, _ in removed}
    layout_names = {register: spare for register, spare in spare_of_register.items() if register not in removed_names}

    def to_layout(text):
        for register, spare in layout_names.items():
            text = text.replace("{" + register + "}", "{" + spare + "}")
            text = text.replace("pin:" + register + ":", "pin:" + spare + ":")
        return text

    with open(tcl_path, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write("# flow/eco13_patch.py: the layout's instance names, copied gates labelled eco13_N, "
                  f"{len(dropped)} new gates that drive nothing dropped\n")
        for section in order:
            out.write(f"set {section} {{\n")
            for name, _, _, line in sections[section]:
                if name in dropped:
                    continue
                if name in labels and section in ("patch_cells", "patch_pins", "patch_clocks"):
                    line = line.replace("{{" + name + "}", "{{" + labels[name] + "}", 1) if line.startswith("  {{") \
                        else line.replace("{" + name + " ", "{" + labels[name] + " ", 1)
                out.write(to_layout(line) + "\n")
            out.write("}\n")
        out.write("# Registers of the layout that move to another clock gate: instance, from, to (a gate of the layout,\n")
        out.write("# or new:NET, the output of a new gate)\n")
        out.write("set patch_clock_moves {\n")
        for reg, gate, target in clock_moves:
            out.write(f"  {{{{{spare_of_register.get(reg, reg)}}} {{{gate}}} {{{target}}}}}\n")
        out.write("}\n")
        out.write("# Registers of the layout that the new netlist does not have: instance, register, master\n")
        out.write("set patch_removed_registers {\n")
        for inst, register, master in removed:
            out.write(f"  {{{{{inst}}} {{{register}}} {master}}}\n")
        out.write("}\n")

    gates = sorted(name for name in dropped if kinds[name] == "gate")
    logic = sorted(name for name in dropped if kinds[name] == "logic")
    with open(report_path, "a") as report:
        report.write(f"layout read by flow/eco13_patch.py: {len(spare_of_register)} spare flops under their registers' "
                     f"names ({names_path}), {len(left_out)} unused spare cells left out\n")
        report.write(f"clock gates of the layout's grouping in the new netlist: {regrouped[0]}, with {regrouped[1]} "
                     f"registers; {regrouped[2]} new gates left with no register removed\n")
        report.write(f"registers of the layout that move to another clock gate (new:NET, a new gate's output): "
                     f"{len(clock_moves)}\n")
        for reg, gate, target in clock_moves:
            report.write(f"  {reg}: {gate} -> {target}\n")
        report.write(f"new registers under a clock gate of the layout: {len(joined)}\n")
        for reg, gate in joined:
            report.write(f"  {reg}: {gate}\n")
        report.write(f"dropped, as they drive nothing that the patch keeps: {len(gates)} clock gates, "
                     f"{len(logic)} copied gates\n")
        report.write(f"nets of the new netlist downstream of its new registers, taken as changed and never reused: "
                     f"{downstream[0]}\n")
        report.write(f"registers of the new netlist that take the layout's name (another flop suffix): {len(renamed)}\n")
        for new_name, name in sorted(renamed.items()):
            report.write(f"  {new_name} -> {name}\n")
        report.write(f"registers of the layout that the new netlist does not have: {len(removed)}\n")
        for inst, register, master in removed:
            report.write(f"  {inst} {register} {master}\n")
    kept = sum(1 for name in kinds if name not in dropped)
    print(f"eco13_patch: {kept} cells kept, {len(gates)} clock gates and {len(logic)} copied gates dropped, "
          f"{len(renamed)} registers renamed, {len(removed)} registers removed, {len(left_out)} unused spares left out")


# Words of three passes, each of 131,072 bits, side by side in processes of their own: one with
# netlist_patch.py's mix of densities (1/2, 1/8, 7/8) and two at density 1/2, whose seeds differ. A
# net's word is then a fingerprint of its three words, and two nets are alike where all three agree.
# One pass as flow/spare_patch.py runs it missed 32 of 1.3's changed registers (the sign-off's equiv
# found them): a lane map register changes where a first code (one value of a byte) meets an open
# flit, an armed map update and four other conditions, about once in 16,384 words at density 1/2,
# which the third of one pass at that density saw about three times.
PASS_WIDTH = 1 << 17
PASSES = ("mixed", "half", "half")
simulate_once = netlist_patch.Netlist.simulate
mixed_word = netlist_patch.random_word
work = {}


class Fingerprint(int):
    """A net's words over all passes, as one number; ones counts the ones of all of them."""

    ones = 0


def pass_word(key, index):
    if PASSES[index] == "mixed":
        return mixed_word(f"{index}:{key}")
    return random.Random(f"{index}:{key}").getrandbits(PASS_WIDTH)


def pass_fingerprints(index):
    netlist_patch.WIDTH = PASS_WIDTH
    netlist_patch.random_word = lambda key: pass_word(key, index)
    words = simulate_once(work["netlist"], work["leaf_key"])
    return {net: (hashlib.blake2b(word.to_bytes(PASS_WIDTH // 8, "little"), digest_size=16).digest(), word.bit_count())
            for net, word in words.items()}


def fingerprint_of(digest, ones):
    fingerprint = Fingerprint(int.from_bytes(hashlib.blake2b(digest, digest_size=16).digest(), "little"))
    fingerprint.ones = ones
    return fingerprint


def downstream_of_new_registers(netlist, layout):
    """Nets of the new netlist that logic carries from a register that the layout does not have."""
    start = [inst for inst in netlist.cells if netlist.kind(inst) == "register" and inst not in layout.cells]
    found = set()
    stack = [netlist.resolve(net) for inst in start for pin, net in netlist.pins[inst].items()
             if netlist.driver.get(netlist.resolve(net)) == (inst, pin)]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for load, _ in netlist.loads.get(net, []):
            if netlist.kind(load) != "logic":
                continue
            for pin, out in netlist.pins[load].items():
                out = netlist.resolve(out)
                if netlist.driver.get(out) == (load, pin):
                    stack.append(out)
    return found


def simulate_passes(self, leaf_key):
    work["netlist"] = self
    work["leaf_key"] = leaf_key
    with multiprocessing.get_context("fork").Pool(len(PASSES)) as pool:
        results = pool.map(pass_fingerprints, range(len(PASSES)))
    combined = {}
    for net in results[0]:
        combined[net] = fingerprint_of(b"".join(result[net][0] for result in results),
                                       sum(result[net][1] for result in results))
    # A net that logic carries from a new register is like no net of the layout, which lacks that
    # register, however rarely the words show it: the replay's window compare of 1.3 reads its new
    # newest_next through 8-bit equalities, which random words almost never make true, and the first
    # patch missed ev_match and armed behind it
    if self is not state["layout"]:
        tainted = downstream_of_new_registers(self, state["layout"])
        for net in tainted:
            combined[net] = fingerprint_of(b"new register:" + net.encode(), netlist_patch.WIDTH // 2)
        downstream[0] = len(tainted)
    return combined


netlist_patch.WIDTH = PASS_WIDTH * len(PASSES)
netlist_patch.MASK = (1 << PASS_WIDTH) - 1
netlist_patch.Netlist.simulate = simulate_passes
# netlist_patch.py counts a word's ones by bin(): a fingerprint carries its count
netlist_patch.bin = lambda word: "1" * word.ones
netlist_patch.Netlist._read = read_in_layout_names
netlist_patch.Netlist.__init__ = init_with_library
arguments = sys.argv[1:]
names_at = arguments.index("--names")
sys.argv = [sys.argv[0]] + arguments[:names_at] + arguments[names_at + 2:]
netlist_patch.main()
rewrite(option("--tcl"), option("--report"))
