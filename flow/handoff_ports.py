#!/usr/bin/env python3
"""Port timing of one mode and corner, from flow/handoff_timing.tcl, against the budgets of the constraints and of signoff/."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

UNTIMED = "untimed"


class Failure(Exception):
    pass


def read_slacks(path):
    ports = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_slack", "hold_slack"]:
        raise Failure(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise Failure(f"{path}: unread line '{line}'")
        name, direction, setup, hold = fields
        ports[name] = {"direction": direction, "setup": slack(setup), "hold": slack(hold),
                       "clocks": set(), "max": None, "min": None}
    if not ports:
        raise Failure(f"{path}: no ports")
    return ports


def slack(text):
    try:
        value = float(text)
    except ValueError:
        if text.strip().upper() in ("INF", "", "NAN"):
            return None
        raise Failure(f"unread slack '{text}'")
    return None if math.isinf(value) or abs(value) >= 1e20 else value


def read_delays(path, ports):
    """Input and output delays as the timer holds them, in ps."""
    count = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        value = float(words[1])
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
        targets = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line) or re.search(r"\[get_ports (\S+)\]\s*$", line)
        if not clock or not targets:
            raise Failure(f"{path}: unread delay '{line}'")
        sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
        for name in targets[1].split():
            if name not in ports:
                raise Failure(f"{path}: delay on {name}, which is no signal port")
            port = ports[name]
            port["clocks"].add(clock[1])
            for side in sides:
                port[side] = value if port[side] is None else (max if side == "max" else min)(port[side], value)
            count += 1
    if count == 0:
        raise Failure(f"{path}: no input or output delay")


def read_budgets(config, mode):
    """[[timing.port]] entries of the sign-off configuration and the files it includes that give this mode a budget."""
    root = config.parent.parent
    documents = []
    top = tomllib.loads(config.read_text())
    for include in top.get("include", []):
        documents.append((include, tomllib.loads((root / include).read_text())))
    documents.append((str(config), top))
    budgets = []
    for name, document in documents:
        for entry in document.get("timing", {}).get("port", []):
            if mode in entry.get("modes", []) and ("input_ns" in entry or "output_ns" in entry):
                budgets.append((name, entry))
    return budgets, sorted({name for name, _ in budgets})


def budget_of(budgets, port_name, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for _, entry in budgets:
        if key in entry and fnmatch.fnmatchcase(port_name, entry["name"]):
            low, high = entry[key]
            return entry["name"], low * 1000.0, high * 1000.0
    return None


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def write_report(ports, budgets, files, mode, corner, source, sdc_path, out):
    groups = {}
    for name, port in ports.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault((bus, port["direction"]), []).append(name)

    rows = []
    for (bus, direction), names in sorted(groups.items()):
        members = [ports[name] for name in names]
        clocks = sorted(set().union(*(port["clocks"] for port in members)))
        # A port without an input or output delay has no budget to set against
        delayed = any(port["max"] is not None or port["min"] is not None for port in members)
        limit = budget_of(budgets, names[0], direction) if delayed else None
        setups = [(port["setup"], name) for name, port in zip(names, members) if port["setup"] is not None]
        holds = [(port["hold"], name) for name, port in zip(names, members) if port["hold"] is not None]
        maxima = {port["max"] for port in members}
        minima = {port["min"] for port in members}
        sdc_max = max((value for value in maxima if value is not None), default=None)
        sdc_min = min((value for value in minima if value is not None), default=None)
        setup = min(setups) if setups else None
        hold = min(holds) if holds else None
        rows.append({
            "group": bus, "direction": direction[:3], "count": len(names), "clock": " ".join(clocks) or "-",
            "sdc": f"{number(sdc_min)}/{number(sdc_max)}" + ("" if len(maxima) < 2 and len(minima) < 2 else " (mixed)"),
            "spec": "-" if limit is None else f"{limit[1]:.1f}/{limit[2]:.1f}",
            "setup": UNTIMED if setup is None else f"{setup[0]:.1f}",
            "hold": UNTIMED if hold is None else f"{hold[0]:.1f}",
            "range": "-" if setup is None or hold is None or sdc_max is None or sdc_min is None
                     else f"{sdc_min - hold[0]:.1f} to {sdc_max + setup[0]:.1f}",
            "worst": "-" if setup is None else setup[1],
        })

    columns = [("group", "port group"), ("direction", "dir"), ("count", "ports"), ("clock", "clock"),
               ("sdc", "SDC min/max"), ("spec", "spec min/max"), ("setup", "setup slack"),
               ("hold", "hold slack"), ("range", "external delay met"), ("worst", "worst setup port")]
    widths = {key: max(len(title), *(len(str(row[key])) for row in rows)) for key, title in columns}
    with open(out, "w") as text:
        text.write(f"# d2dcap port timing against the budgets, mode {mode}, corner {corner.upper()}\n")
        for line in source.read_text().splitlines():
            text.write(f"# {line}\n")
        text.write(f"# constraints as the timer holds them ({sdc_path}); specification's budgets from "
                   f"{', '.join(files) or 'no file'} ([[timing.port]] of mode {mode}, '-' where the mode has none)\n")
        text.write("# written by flow/handoff_ports.py; times in ps\n")
        text.write("#\n")
        text.write("# SDC and spec give the external delay (min/max) outside the block, counted from the mean clock\n")
        text.write("# arrival at the block's registers. Slack is the worst of the group's ports. 'External delay\n")
        text.write("# met' is the range of external delay over which every port of the group still meets setup\n")
        text.write("# (upper end) and hold (lower end) at this corner: the budget moved by the slack. Ports without\n")
        text.write("# an input or output delay (clocks, resets bounded as crossings, controls held by case analysis)\n")
        text.write("# have no budget; their slack is the worst of any path through them.\n\n")
        text.write("  ".join(title.ljust(widths[key]) for key, title in columns).rstrip() + "\n")
        for row in rows:
            text.write("  ".join(str(row[key]).ljust(widths[key]) for key, _ in columns).rstrip() + "\n")
        text.write("\nEvery port\n")
        text.write(f"{'port':<22} {'dir':<4} {'clock':<8} {'SDC min':>9} {'SDC max':>9} {'setup':>10} {'hold':>10}\n")
        for name in sorted(ports, key=lambda item: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", item)]):
            port = ports[name]
            text.write(f"{name:<22} {port['direction'][:3]:<4} {' '.join(sorted(port['clocks'])) or '-':<8} "
                       f"{number(port['min']):>9} {number(port['max']):>9} "
                       f"{number(port['setup']) if port['setup'] is not None else UNTIMED:>10} "
                       f"{number(port['hold']) if port['hold'] is not None else UNTIMED:>10}\n")
    timed = sum(1 for port in ports.values() if port["setup"] is not None or port["hold"] is not None)
    print(f"handoff_ports: {len(ports)} ports, {timed} timed, {len(rows)} groups in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slacks", type=Path, required=True, help="ports.tsv of flow/handoff_timing.tcl")
    parser.add_argument("--sdc", type=Path, required=True, help="effective SDC of the same session")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration, signoff/d2dcap.toml")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--source", type=Path, required=True, help="source.txt of make handoff")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        ports = read_slacks(args.slacks)
        read_delays(args.sdc, ports)
        budgets, files = read_budgets(args.config, args.mode)
        write_report(ports, budgets, files, args.mode, args.corner, args.source, args.sdc, args.out)
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_ports: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
