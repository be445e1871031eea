#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist from each scan_out back to its scan_in."""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MAX_STEPS = 200000


def read_netlist(path):
    text = open(path).read()
    start = text.index("module ")
    end = text.index("endmodule", start)
    body = text[start:end]
    drivers = {}
    aliases = {}
    pins = {}
    cells = {}
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
    for raw in body.split(";")[1:]:
        line = raw.strip()
        if not line or line.startswith(("input", "output", "inout", "wire")):
            continue
        if line.startswith("assign"):
            left, right = line[len("assign"):].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = statement.match(line)
        if not match:
            continue
        cell, name, ports = match.groups()
        name = name.strip()
        cells[name] = cell
        pins[name] = {}
        for pin, net in connection.findall(ports):
            net = net.strip()
            pins[name][pin] = net
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, pins, drivers, aliases


def trace(chain, cells, pins, drivers, aliases):
    net = "scan_out[%d]" % chain
    source = "scan_in[%d]" % chain
    flops = []
    inversions = 0
    for _ in range(MAX_STEPS):
        while net in aliases:
            net = aliases[net]
        if net == source:
            flops.reverse()
            return flops, inversions
        if net not in drivers:
            raise ValueError("chain %d: net %s has no driver" % (chain, net))
        name, pin = drivers[net]
        cell = cells[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins[name]["SI"]
        elif cell.startswith("BUF") or cell.startswith("HB"):
            net = pins[name]["A"]
        elif cell.startswith(("INV", "CKINVDC")):
            inversions += 1
            net = pins[name]["A"]
        else:
            raise ValueError("chain %d: net %s is driven by %s (%s), not a scan path cell" % (chain, net, name, cell))
    raise ValueError("chain %d: no scan_in after %d steps" % (chain, MAX_STEPS))


def clock_root(name, cells, pins, drivers, aliases):
    net = pins[name].get("CLK", "")
    via = ""
    for _ in range(200):
        while net in aliases:
            net = aliases[net]
        if net in ("clk", "hclk"):
            return net + via
        if net not in drivers:
            return "undriven " + net
        driver, pin = drivers[net]
        cell = cells[driver]
        if cell.startswith(("BUF", "INV", "CKINVDC", "HB")):
            net = pins[driver]["A"]
        elif cell.startswith("ICG"):
            net = pins[driver]["CLK"]
        elif cell.startswith("AO22"):
            # Test clock multiplexer: A1 is the clock that test_mode selects
            net = pins[driver]["A1"]
            via = " through the test clock multiplexer"
        else:
            return "%s (%s)" % (driver, cell)
    return "unresolved"


def main():
    if len(sys.argv) != 4:
        print("usage: chains.py NETLIST CHAINS TABLE")
        return 2
    netlist, count, table = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    cells, pins, drivers, aliases = read_netlist(netlist)
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDFH")}
    if not scan_flops:
        print("FAIL chains: no scan flop in %s" % netlist)
        return 1
    stitched = set()
    rows = []
    status = 0
    for chain in range(count):
        try:
            flops, inversions = trace(chain, cells, pins, drivers, aliases)
        except ValueError as error:
            print("FAIL chains: %s" % error)
            status = 1
            continue
        if not flops:
            print("FAIL chains: chain %d holds no flop" % chain)
            status = 1
            continue
        repeated = stitched & set(flops)
        if repeated:
            print("FAIL chains: chain %d passes %d flops of another chain" % (chain, len(repeated)))
            status = 1
        stitched |= set(flops)
        roots = sorted({clock_root(name, cells, pins, drivers, aliases) for name in flops})
        rows.append((chain, len(flops), inversions % 2, ",".join(roots), flops[0], flops[-1]))
    loose = sorted(scan_flops - stitched)
    with open(table, "w") as handle:
        for row in rows:
            handle.write("%d %d %d %s %s %s\n" % row)
    for row in rows:
        print("chain %2d: %5d flops, %s output, clock %s" % (row[0], row[1], "inverted" if row[2] else "true", row[3]))
    print("%d scan flops in %d chains, %d scan flops in none" % (len(stitched), len(rows), len(loose)))
    for name in loose[:20]:
        print("  not in a chain: %s (%s), SI %s, SE %s" % (name, cells[name], pins[name].get("SI"), pins[name].get("SE")))
    return status


if __name__ == "__main__":
    sys.exit(main())
