#!/usr/bin/env python3
"""Names for registers of a laid-out netlist that a functional ECO kept under an older type suffix.

A functional ECO keeps the registers of the layout it starts from, with the names that the
synthesis of that layout's RTL gave them. Where the new RTL gives such a register a reset or an
enable, the new synthesis writes another type suffix (u_marker_sync.stage1_q$_SDFF_PP0_ where the
layout has u_marker_sync.stage1_q$_DFF_P_). The equivalence check pairs registers by name first;
without the pair, its search through the synthesis stages ran out of its budget with no answer.

Each register of the layout whose name no register of the synthesis has takes the synthesized
name that differs from its own only in the suffix after '$_', where exactly one register of the
synthesis, and no register of the layout, has it. The names only guide the check's search; they
prove nothing.

Usage: layout_names.py --layout NET.v [--names REGISTERS.tsv] --synth SYNTH.v --out NAMES.tsv
REGISTERS.tsv (instance, register) names the layout's spare flops first, as tools/equiv/run.sh
does. NAMES.tsv gets one line (instance, new name) for each register whose name changes.
"""
import argparse
import collections
import re

INSTANCE = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S)
CLOCK_PIN = re.compile(r"\.CLK\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign"}


def spare_names(names):
    """{spare flop instance: register} from NAMES, or nothing."""
    rename = {}
    if names:
        for line in open(names):
            instance, register = line.rstrip("\n").split("\t")
            rename[instance] = register
    return rename


def registers(path, rename):
    """Names of the instances with a CLK pin that are no clock gate, spare flops renamed by RENAME."""
    found = set()
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.groups()
        if cell in NOT_CELLS or cell.startswith("ICG") or not CLOCK_PIN.search(body):
            continue
        name = name.lstrip("\\")
        found.add(rename.get(name, name))
    return found


def stem(name):
    return name.split("$_", 1)[0] if "$_" in name else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--names")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares = spare_names(args.names)
    instance_of = {register: instance for instance, register in spares.items()}
    layout = registers(args.layout, spares)
    synth = registers(args.synth, {})
    synth_by_stem = collections.defaultdict(list)
    for name in synth - layout:
        if stem(name):
            synth_by_stem[stem(name)].append(name)
    layout_by_stem = collections.defaultdict(list)
    for name in layout - synth:
        if stem(name):
            layout_by_stem[stem(name)].append(name)

    renamed = {}
    for key, names in layout_by_stem.items():
        if len(names) == 1 and len(synth_by_stem.get(key, [])) == 1:
            renamed[names[0]] = synth_by_stem[key][0]
    with open(args.out, "w") as out:
        for name in sorted(renamed):
            out.write("%s\t%s\n" % (instance_of.get(name, name), renamed[name]))
    left = len(layout - synth) - len(renamed)
    print("layout_names: %d registers of the layout, %d of the synthesis; %d renamed to their synthesized type "
          "suffix; %d others without a synthesized namesake (spare flops among them)"
          % (len(layout), len(synth), len(renamed), left))


if __name__ == "__main__":
    main()
