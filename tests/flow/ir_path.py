#!/usr/bin/env python3
"""Where the static IR drop of a rail accrues, layer by layer.

Reads the grid netlist that tests/flow/ir_layers.tcl writes for a rail (NET.sp: resistors between
nodes named Node_LAYER_X_Y, sink currents, sources at the bumps), solves it, checks the solution
against the pin voltages of the same analysis (NET.voltage.csv), and follows the drop from a pin
back to a bump: at each node the step goes to the neighbour that feeds it the largest current, and
the step's voltage difference is booked to the wire's layer or to the via between its two layers.
The booked steps add up to the pin's drop.

Usage: ir_path.py NET.sp NET.voltage.csv INSTANCE [INSTANCE ...] [--supply 0.63]
An INSTANCE of the form name@x,y takes that instance's pin nearest to x,y (um); a bare name takes
its worst pin.
"""
import argparse
import collections
import re
import sys

import numpy as np
import scipy.sparse
import scipy.sparse.linalg

NODE = re.compile(r"^(?:ITerm)?Node_(M\d+)_(-?\d+)_(-?\d+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_of(name):
    match = NODE.match(name)
    if not match:
        fail(f"unread node name '{name}'")
    return match.group(1), int(match.group(2)), int(match.group(3))


def read_netlist(path):
    index = {}
    names = []

    def node(name):
        if name not in index:
            index[name] = len(names)
            names.append(name)
        return index[name]

    res_a, res_b, res_g = [], [], []
    sinks = collections.defaultdict(float)
    sources = {}
    sink_owner = {}
    owner = None
    with open(path) as text:
        for line in text:
            if line.startswith("R"):
                fields = line.split()
                if len(fields) != 4 or not fields[3].startswith("R="):
                    fail(f"unread resistor line '{line.strip()}'")
                ohms = float(fields[3][2:])
                if ohms <= 0:
                    fail(f"resistor without resistance '{line.strip()}'")
                res_a.append(node(fields[1]))
                res_b.append(node(fields[2]))
                res_g.append(1.0 / ohms)
            elif line.startswith("I"):
                # Current drawn from the grid: 'I node 0' draws it, 'I 0 node' returns it (ground)
                fields = line.split()
                if len(fields) != 5 or fields[3] != "DC" or "0" not in fields[1:3] or fields[1] == fields[2]:
                    fail(f"unread sink line '{line.strip()}'")
                if fields[2] == "0":
                    sink = node(fields[1])
                    sinks[sink] += float(fields[4])
                else:
                    sink = node(fields[2])
                    sinks[sink] -= float(fields[4])
                if owner:
                    sink_owner.setdefault(owner, []).append(sink)
                owner = None
            elif line.startswith("V"):
                fields = line.split()
                if len(fields) != 5 or fields[2] != "0" or fields[3] != "DC":
                    fail(f"unread source line '{line.strip()}'")
                sources[node(fields[1])] = float(fields[4])
            elif line.startswith("* Sink for "):
                owner = line[len("* Sink for "):].strip().rsplit("/", 1)[0]
            elif line.startswith("*") or line.startswith(".") or not line.strip():
                continue
            else:
                fail(f"unread line '{line.strip()}'")
    if not res_g or not sinks or not sources:
        fail(f"{path}: {len(res_g)} resistors, {len(sinks)} sinks, {len(sources)} sources")
    return names, np.array(res_a), np.array(res_b), np.array(res_g), sinks, sources, sink_owner


def solve(count, res_a, res_b, res_g, sinks, sources):
    diagonal = np.zeros(count)
    np.add.at(diagonal, res_a, res_g)
    np.add.at(diagonal, res_b, res_g)
    fixed = np.zeros(count, dtype=bool)
    fixed_volts = np.zeros(count)
    for node, volts in sources.items():
        fixed[node] = True
        fixed_volts[node] = volts
    free = np.flatnonzero(~fixed)
    position = -np.ones(count, dtype=np.int64)
    position[free] = np.arange(len(free))
    rhs = np.zeros(len(free))
    for node, amps in sinks.items():
        if not fixed[node]:
            rhs[position[node]] -= amps
    rows, cols, values = [], [], []
    for a, b in ((res_a, res_b), (res_b, res_a)):
        both = ~fixed[a] & ~fixed[b]
        rows.append(position[a[both]])
        cols.append(position[b[both]])
        values.append(-res_g[both])
        # A neighbour held by a source moves its share to the right-hand side
        held = ~fixed[a] & fixed[b]
        np.add.at(rhs, position[a[held]], res_g[held] * fixed_volts[b[held]])
    rows.append(np.arange(len(free)))
    cols.append(np.arange(len(free)))
    values.append(diagonal[free])
    matrix = scipy.sparse.csr_matrix(
        (np.concatenate(values), (np.concatenate(rows), np.concatenate(cols))), shape=(len(free), len(free)))
    solution = scipy.sparse.linalg.spsolve(matrix.tocsc(), rhs)
    volts = fixed_volts.copy()
    volts[free] = solution
    return volts


def check_pins(voltage_csv, names, volts, index):
    """Largest difference between the solution and the analysis's own pin voltages, in volts."""
    worst = 0.0
    compared = 0
    with open(voltage_csv) as text:
        header = text.readline()
        if not header.startswith("Instance,Terminal,Layer"):
            fail(f"{voltage_csv}: unread header '{header.strip()}'")
        for line in text:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 6:
                fail(f"{voltage_csv}: unread line '{line.strip()}'")
            x = round(float(fields[3]) * 1000)
            y = round(float(fields[4]) * 1000)
            name = f"ITermNode_{fields[2]}_{x}_{y}"
            if name not in index:
                continue
            worst = max(worst, abs(volts[index[name]] - float(fields[5])))
            compared += 1
    if compared == 0:
        fail(f"{voltage_csv}: no pin matches a node of the netlist")
    return worst, compared


def booking(name_a, name_b):
    layer_a = layer_of(name_a)[0]
    layer_b = layer_of(name_b)[0]
    if layer_a == layer_b:
        return layer_a
    low, high = sorted((int(layer_a[1:]), int(layer_b[1:])))
    return f"V{low}"


def follow(start, names, volts, res_a, res_b, res_g, sources, supply, trace=False):
    neighbours = collections.defaultdict(list)
    for a, b, g in zip(res_a.tolist(), res_b.tolist(), res_g.tolist()):
        neighbours[a].append((b, g))
        neighbours[b].append((a, g))
    sign = 1.0 if supply > 0 else -1.0
    booked = collections.OrderedDict()
    node = start
    steps = 0
    while node not in sources:
        best = None
        for other, g in neighbours[node]:
            # Current into this node from the neighbour, in the direction of supply
            amps = sign * (volts[other] - volts[node]) * g
            if amps > 0 and (best is None or amps > best[1]):
                best = (other, amps)
        if best is None:
            fail(f"no feeding neighbour at {names[node]}")
        other = best[0]
        key = booking(names[node], names[other])
        step = sign * (volts[other] - volts[node])
        booked[key] = booked.get(key, 0.0) + step
        if trace:
            print(f"    {names[node]} <- {names[other]}: {step * 1e3:.3f} mV, {best[1] * 1e3:.3f} mA")
        node = other
        steps += 1
        if steps > 1000000:
            fail("path does not reach a source")
    return booked, names[node]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("voltages")
    parser.add_argument("instances", nargs="+")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--trace", action="store_true", help="print each step of the path")
    args = parser.parse_args()

    names, res_a, res_b, res_g, sinks, sources, sink_owner = read_netlist(args.netlist)
    index = {name: i for i, name in enumerate(names)}
    volts = solve(len(names), res_a, res_b, res_g, sinks, sources)
    rail = next(iter(sources.values()))
    difference, compared = check_pins(args.voltages, names, volts, index)
    print(f"{args.netlist}: {len(names)} nodes, {len(res_g)} resistors, {len(sinks)} sinks, {len(sources)} sources")
    print(f"solution against the analysis's {compared} pin voltages: largest difference {difference * 1e3:.3f} mV")
    if difference > 0.5e-3:
        fail("the solution differs from the analysis by more than 0.5 mV")
    for request in args.instances:
        name, _, place = request.partition("@")
        pins = sink_owner.get(name)
        if not pins:
            fail(f"no sink of instance {name}")
        if place:
            px, py = (round(float(value) * 1000) for value in place.split(","))
            pin = min(pins, key=lambda n: (layer_of(names[n])[1] - px) ** 2 + (layer_of(names[n])[2] - py) ** 2)
        else:
            pin = max(pins, key=lambda n: abs(volts[n] - rail))
        drop = abs(volts[pin] - rail)
        booked, source = follow(pin, names, volts, res_a, res_b, res_g, sources, rail if rail > 0 else -1.0,
                                args.trace)
        _, x, y = layer_of(names[pin])
        _, sx, sy = layer_of(source)
        print(f"\n{name} pin at ({x / 1000:.3f}, {y / 1000:.3f}): drop {drop * 1e3:.2f} mV "
              f"({100 * drop / args.supply:.2f}%), fed from the bump point at ({sx / 1000:.3f}, {sy / 1000:.3f})")
        order = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
        total = 0.0
        for key in order:
            if key in booked:
                print(f"  {key:3s} {booked[key] * 1e3:7.2f} mV  {100 * booked[key] / drop:5.1f}%")
                total += booked[key]
        print(f"  sum {total * 1e3:7.2f} mV")


if __name__ == "__main__":
    main()
