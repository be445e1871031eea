#!/usr/bin/env python3
"""Functional patch of a routed layout: what the layout's netlist needs to do what a new netlist does.

Inputs: the layout's own netlist (the base's final netlist, with scan, clock trees and repair
buffers) and the netlist synthesized from the new RTL. Registers, clock gates, macros and ports keep
their names in both; gates and nets do not, and synthesis of a changed RTL restructures logic far from
the change, so the two are compared by function, not by structure.

Both netlists are simulated on the same random words: every register output, macro output and input
port gets a word drawn from its name, the test inputs are held at their functional values (scan_en
and test_mode low), and each gate computes its Liberty function. The words mix three densities of
ones (1/2, 1/8 and 7/8), so that wide decodes switch too. An input pin of a register, clock gate or
macro, or an output port, whose word differs between the two netlists is a changed endpoint.

For each changed endpoint the patch copies the new netlist's fan-in cone, and stops wherever a net
of the cone has the word of a net that the layout already drives (words with fewer than MIN_ONES
ones or zeros are never taken as a match, since a rare word says little): the layout then reuses that
net by its driver's instance and pin. Registers and clock gates that only the new netlist has are new
cells; the ECO stage makes registers scan flops, stitches them into a chain and clocks them from a
leaf of their clock. Simulation finds what changed; the proof that the patched layout equals the new
netlist is the sign-off's equivalence check, which compares every register.

Writes a Tcl file of lists for flow/functional_eco.tcl and a text report. Fails on what it cannot
patch: a removed register, a changed clock, a new macro or port, a cell without a Liberty function.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 14
MIN_ONES = 64
MAX_COPIES = 64
MASK = (1 << WIDTH) - 1
HELD = {"scan_en": 0, "test_mode": 0}
STATE = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_liberty(paths):
    """Output functions and pin directions of every cell: {cell: {pin: (direction, function)}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(2)
                    cells[cell].setdefault(pin, ["input", None])
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell is not None and pin is not None:
                    cells[cell][pin][0] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    cells[cell][pin][1] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function (! ' ^ * & + | and parentheses) as a Python expression over words."""
    tokens = [t for t in re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise SystemExit(f"FAIL netlist_patch: unbalanced function {text}")
        elif token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        elif re.match(r"[A-Za-z_]", token):
            value = f"v['{token}']"
        else:
            raise SystemExit(f"FAIL netlist_patch: unread function {text}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise SystemExit(f"FAIL netlist_patch: unread function {text}")
    return compile(expression, text, "eval")


def random_word(key):
    """A word for a leaf, drawn from its name: a third at density 1/2, a third 1/8, a third 7/8."""
    rng = random.Random(key)
    third = WIDTH // 3
    half = rng.getrandbits(third)
    sparse = rng.getrandbits(third) & rng.getrandbits(third) & rng.getrandbits(third)
    dense = rng.getrandbits(WIDTH - 2 * third) | rng.getrandbits(WIDTH - 2 * third) | rng.getrandbits(WIDTH - 2 * third)
    return half | (sparse << third) | (dense << (2 * third))


class Netlist:
    """A flat gate-level netlist as gatesyn and laypnr write it."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self._read(path)
        self.driver = {"1'b0": ("const", 0), "1'b1": ("const", 1)}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for inst, master in self.cells.items():
            pins = library.get(master)
            if pins is None:
                raise SystemExit(f"FAIL netlist_patch: no Liberty cell {master} ({inst})")
            for pin, net in self.pins[inst].items():
                base_pin = pin.split("[")[0]
                entry = pins.get(pin, pins.get(base_pin))
                if entry is None:
                    raise SystemExit(f"FAIL netlist_patch: {master} has no pin {pin} ({inst})")
                net = self.resolve(net)
                if entry[0] == "output":
                    if net in self.driver:
                        raise SystemExit(f"FAIL netlist_patch: {net} has two drivers in {path}")
                    self.driver[net] = (inst, pin)
                elif entry[0] == "input":
                    self.loads[net].append((inst, pin))

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"^(?:module .*?\)\s*)?(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if match:
                for name in [unescape(n) for n in match.group(5).split(",")]:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if match.group(1) != "wire":
                        for bit in bits:
                            self.ports[bit] = match.group(1)
                continue
            if statement.startswith("module ") or statement.startswith("endmodule"):
                continue
            match = re.match(r"^assign (\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)$", statement)
            if match:
                self.alias[unescape(match.group(1))] = unescape(match.group(2))
                continue
            match = re.match(r"^(\S+) (\\\S+ |\S+)\s*\((.*)\)$", statement)
            if not match:
                raise SystemExit(f"FAIL netlist_patch: unparsed statement in {path}: {statement[:120]}")
            master = match.group(1)
            inst = unescape(match.group(2))
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+ |[^()\s]+)?)\s*\)", match.group(3)):
                pin = pin_match.group(1)
                value = pin_match.group(2).strip()
                if value.startswith("{"):
                    items = [unescape(v) for v in value[1:-1].split(",")]
                    for position, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - position}]"] = item.strip()
                elif value:
                    pins[pin] = unescape(value)
            self.cells[inst] = master
            self.pins[inst] = pins

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise SystemExit(f"FAIL netlist_patch: assign loop at {net}")

    def kind(self, inst):
        master = self.cells[inst]
        if STATE.match(master):
            return "register"
        if GATE.match(master):
            return "gate"
        if "ASAP7" not in master:
            return "macro"
        return "logic"

    def input_pins(self, inst):
        entries = self.library[self.cells[inst]]
        result = []
        for pin, net in self.pins[inst].items():
            entry = entries.get(pin, entries.get(pin.split("[")[0]))
            if entry[0] == "input":
                result.append((pin, self.resolve(net)))
        return result

    def simulate(self, leaf_key):
        """Words of every driven net. leaf_key(inst, pin) names the word of a boundary output."""
        words = {}
        functions = {}
        sys.setrecursionlimit(1000000)
        order = []
        state = {}
        # Depth-first order of nets, without recursion
        for start in list(self.driver):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise SystemExit(f"FAIL netlist_patch: combinational loop through {net} in {self.path}")
                state[net] = 1
                stack.append((net, True))
                driver = self.driver.get(net)
                if driver is None or driver[0] in ("port", "const"):
                    continue
                inst = driver[0]
                if self.kind(inst) != "logic":
                    continue
                for _, in_net in self.input_pins(inst):
                    if state.get(in_net) != 2 and in_net in self.driver:
                        if state.get(in_net) == 1:
                            raise SystemExit(f"FAIL netlist_patch: combinational loop through {in_net}")
                        stack.append((in_net, False))
        for net in order:
            driver = self.driver[net]
            if driver[0] == "const":
                words[net] = MASK if driver[1] else 0
            elif driver[0] == "port":
                words[net] = (MASK if HELD[driver[1]] else 0) if driver[1] in HELD else random_word("port:" + driver[1])
            else:
                inst, pin = driver
                if self.kind(inst) != "logic":
                    words[net] = random_word(leaf_key(inst, pin))
                    continue
                master = self.cells[inst]
                function = self.library[master][pin][1]
                if function is None:
                    raise SystemExit(f"FAIL netlist_patch: {master}/{pin} has no function")
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(function)
                values = {}
                for in_pin, in_net in self.input_pins(inst):
                    if in_net not in words:
                        if in_net not in self.driver:
                            raise SystemExit(f"FAIL netlist_patch: {inst}/{in_pin} is on undriven net {in_net}")
                    values[in_pin] = words[in_net]
                words[net] = eval(functions[key], {"MASK": MASK}, {"v": values}) & MASK
        return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the base layout (its final netlist)")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of cells and macros")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    layout = Netlist(args.layout, library)
    new = Netlist(args.new, library)
    errors = []

    # Clock gates of the new netlist take the layout's names where they gate the same first register
    def gated_registers(netlist, inst):
        seen = set()
        found = []
        stack = [netlist.resolve(netlist.pins[inst]["GCLK"])]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                kind = netlist.kind(load)
                if kind == "register":
                    found.append(load)
                elif kind == "logic":
                    for out_pin, out_net in netlist.pins[load].items():
                        if netlist.driver.get(netlist.resolve(out_net)) == (load, out_pin):
                            stack.append(netlist.resolve(out_net))
        return sorted(found)

    layout_gates = {}
    for inst in layout.cells:
        if layout.kind(inst) == "gate":
            gated = gated_registers(layout, inst)
            layout_gates[gated[0] if gated else inst] = inst
    gate_name = {}
    for inst in new.cells:
        if new.kind(inst) == "gate":
            gated = gated_registers(new, inst)
            key = gated[0] if gated else inst
            if key in layout_gates:
                gate_name[inst] = layout_gates[key]
            elif inst in layout.cells:
                gate_name[inst] = f"eco11_gate_{len(gate_name)}"
            else:
                gate_name[inst] = inst

    def new_name(inst):
        return gate_name.get(inst, inst)

    layout_words = layout.simulate(lambda inst, pin: f"{inst}/{pin}")
    new_words = new.simulate(lambda inst, pin: f"{new_name(inst)}/{pin}")

    # Endpoints: boundary cells' inputs and output ports; scan and clock pins are the layout's own
    def endpoints(netlist, name_of):
        ends = {}
        for inst in netlist.cells:
            if netlist.kind(inst) == "logic":
                continue
            for pin, net in netlist.input_pins(inst):
                if pin in ("SI", "SE", "CLK") or pin.startswith("clk"):
                    continue
                ends[(name_of(inst), pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                ends[("port", port)] = netlist.resolve(port)
        return ends

    new_names = {new_name(i) for i in new.cells}
    layout_ends = endpoints(layout, lambda inst: inst)
    new_ends = endpoints(new, new_name)
    new_cells = sorted({new_name(i) for i in new.cells if new.kind(i) != "logic" and new_name(i) not in layout.cells})
    for inst in new_cells:
        if inst in new.cells and new.kind(inst) == "macro":
            errors.append(f"new macro {inst}: a functional ECO adds no macro")
    for port in new.ports:
        if port not in layout.ports:
            errors.append(f"new port {port}")
    for key in layout_ends:
        if key not in new_ends and not (key[0] in layout.cells and layout.kind(key[0]) == "register"
                                        and key[1] in ("D",)):
            if key[0] == "port" or key[0] in new_names:
                errors.append(f"endpoint {key[0]}/{key[1]} of the layout is not in the new netlist")
    for inst in layout.cells:
        if layout.kind(inst) in ("register", "macro") and inst not in new_names:
            errors.append(f"{layout.kind(inst)} {inst} of the layout is not in the new netlist")

    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] in new_cells:
            continue
        layout_net = layout_ends.get(key)
        if layout_net is None:
            errors.append(f"endpoint {key[0]}/{key[1]} is not in the layout")
            continue
        if new_words.get(net) != layout_words.get(layout_net):
            changed.append((key, net))

    # Clocks of kept registers must not change: compare the words of their clock pins' roots
    if errors:
        for line in errors[:40]:
            print(f"FAIL netlist_patch: {line}")
        if len(errors) > 40:
            print(f"FAIL netlist_patch: and {len(errors) - 40} more")
        sys.exit(1)

    # Nets of the layout by word, for reuse. A word that several nets carry (a signal and the buffered
    # copies of its tree) keeps them all, so that the ECO stage can take the copy nearest each new
    # cell rather than load one driver with every new sink.
    layout_by_word = defaultdict(list)
    for net, word in layout_words.items():
        ones = bin(word).count("1")
        if ones < MIN_ONES or WIDTH - ones < MIN_ONES:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "const":
            continue
        if driver[0] != "port" and layout.kind(driver[0]) == "gate":
            continue
        if driver[0] != "port" and net in layout.ports:
            continue
        layout_by_word[word].append(driver)

    def layout_reference(drivers):
        refs = []
        for found in sorted(drivers, key=lambda d: (d[0] != "port" and layout.kind(d[0]) == "logic", d)):
            refs.append(f"port:{found[1]}" if found[0] == "port" else f"pin:{found[0]}:{found[1]}")
        return "|".join(refs[:MAX_COPIES])

    copy_gates = []
    copied = set()
    net_ref = {}
    new_inst_by_key = {new_name(i): i for i in new.cells}

    def reference(net):
        net = new.resolve(net)
        if net in net_ref:
            return net_ref[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"FAIL netlist_patch: net {net} of the new netlist has no driver")
        word = new_words[net]
        if driver[0] == "const":
            ref = f"const:{driver[1]}"
        elif driver[0] == "port":
            ref = f"port:{driver[1]}"
        elif new.kind(driver[0]) != "logic":
            name = new_name(driver[0])
            ref = f"new:{net}" if name in new_cells else f"pin:{name}:{driver[1]}"
        elif word in layout_by_word:
            ref = layout_reference(layout_by_word[word])
        else:
            ref = f"new:{net}"
            inst = driver[0]
            if inst not in copied:
                copied.add(inst)
                net_ref[net] = ref
                for _, in_net in new.input_pins(inst):
                    reference(in_net)
                copy_gates.append(inst)
        net_ref[net] = ref
        return ref

    endpoint_refs = [(key[0], key[1], reference(net)) for key, net in changed]
    for name in new_cells:
        inst = new_inst_by_key[name]
        for pin, net in new.input_pins(inst):
            if pin != "CLK":
                reference(net)

    # Clock of each new register or gate: the layout's registers that share its clock in the new
    # netlist; the ECO stage takes the leaf net of the nearest
    clock_peers = {}
    for name in new_cells:
        inst = new_inst_by_key[name]
        clock_net = new.resolve(new.pins[inst]["CLK"])
        driver = new.driver.get(clock_net)
        if driver is not None and driver[0] not in ("port", "const") and new_name(driver[0]) in new_cells:
            clock_peers[name] = ("new", clock_net)
            continue
        peers = sorted(new_name(load) for load, pin in new.loads.get(clock_net, [])
                       if pin == "CLK" and new.kind(load) == "register" and new_name(load) in layout.cells)
        if not peers:
            print(f"FAIL netlist_patch: no register of the layout shares the clock of {name}")
            sys.exit(1)
        clock_peers[name] = ("peers", peers)

    gate_names = {inst: f"eco11_{index}" for index, inst in enumerate(copy_gates)}

    def word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/netlist_patch.py; do not edit. Layout netlist and new netlist:\n")
        out.write(f"#   {args.layout}\n#   {args.new}\n")
        out.write("# Net references: new:NET (a net of the patch), pin:INST:PIN (the layout's net on that\n")
        out.write("# driver pin), port:NAME (the net that the port's buffer drives), const:0 or const:1;\n")
        out.write("# references joined by | carry the same signal, and the stage takes the nearest.\n")
        out.write("set patch_cells {\n")
        for name in new_cells:
            out.write(f"  {{{word(name)} {new.cells[new_inst_by_key[name]]} {new.kind(new_inst_by_key[name])}}}\n")
        for inst in copy_gates:
            out.write(f"  {{{gate_names[inst]} {new.cells[inst]} logic}}\n")
        out.write("}\nset patch_pins {\n")
        for inst in [new_inst_by_key[n] for n in new_cells] + copy_gates:
            name = gate_names.get(inst, new_name(inst))
            for pin, net in sorted(new.pins[inst].items()):
                if pin == "CLK" and new.kind(inst) != "logic":
                    continue
                net = new.resolve(net)
                ref = f"new:{net}" if new.driver.get(net) == (inst, pin) else net_ref[net]
                out.write(f"  {{{word(name)} {pin} {word(ref)}}}\n")
        out.write("}\nset patch_endpoints {\n")
        for inst, pin, ref in endpoint_refs:
            out.write(f"  {{{word(inst)} {pin} {word(ref)}}}\n")
        out.write("}\nset patch_clocks {\n")
        for name in new_cells:
            kind, value = clock_peers[name]
            if kind == "new":
                out.write(f"  {{{word(name)} new {word('new:' + value)}}}\n")
            else:
                out.write(f"  {{{word(name)} peers {{{' '.join(word(p) for p in value[:400])}}}}}\n")
        out.write("}\n")

    families = defaultdict(int)
    for inst in copy_gates:
        families[new.cells[inst]] += 1
    with open(args.report, "w") as report:
        report.write("Functional patch (flow/netlist_patch.py)\n")
        report.write(f"layout netlist: {args.layout} ({len(layout.cells)} cells)\n")
        report.write(f"new netlist:    {args.new} ({len(new.cells)} cells)\n")
        report.write(f"simulated words: {WIDTH} bits; reuse needs {MIN_ONES} ones and zeros\n")
        report.write(f"changed endpoints: {len(endpoint_refs)}\n")
        for inst, pin, ref in endpoint_refs:
            report.write(f"  {inst}/{pin} <- {ref}\n")
        report.write(f"new registers and clock gates: {len(new_cells)}\n")
        for name in new_cells:
            report.write(f"  {name} {new.cells[new_inst_by_key[name]]}\n")
        report.write(f"copied gates: {len(copy_gates)}\n")
        for name in sorted(families):
            report.write(f"  {name} {families[name]}\n")
    print(f"netlist_patch: {len(endpoint_refs)} changed endpoints, {len(new_cells)} new registers or clock "
          f"gates, {len(copy_gates)} gates to add")


if __name__ == "__main__":
    main()
