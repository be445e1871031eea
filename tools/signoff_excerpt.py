#!/usr/bin/env python3
"""Short excerpt of a whole sign-off run, for runs/.

Reads report.json of a sign-off run folder (signoff run ... --out FOLDER) and the drop
tables of its ir check, and writes: the verdict, each failing item, the worst setup and
hold path of each mode and corner, the drop of each rail at its worst point and at the
PHY's supply pins, power, and the figures.

Usage: python3 tools/signoff_excerpt.py FOLDER [--title TEXT] > runs/FILE.txt
Exits 1 when report.json or a section named here is missing or cannot be read.
"""

import argparse
import csv
import json
import os
import sys

SUPPLY_V = 0.63
PHY_INSTANCE = "u_phy"


def fail(text):
    print(f"signoff_excerpt: {text}", file=sys.stderr)
    sys.exit(1)


def rail_drops(folder, net):
    """Worst drop of a rail and the worst at the PHY's pins, in mV, from the ir check's table."""
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    worst = None
    phy = None
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows)
        try:
            name_at = header.index("Instance")
            volts_at = header.index("Voltage")
        except ValueError:
            fail(f"{path}: no Instance or Voltage column")
        for row in rows:
            volts = float(row[volts_at])
            drop = volts if net == "VSS" else SUPPLY_V - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[name_at])
            if row[name_at] == PHY_INSTANCE and (phy is None or drop > phy):
                phy = drop
    if worst is None or phy is None:
        fail(f"{path}: no rows, or no row of {PHY_INSTANCE}")
    return worst, phy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    report_path = os.path.join(args.folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            fail(f"{report_path}: no '{key}'")
    checks = report["checks"]
    for name in ("slack", "ir", "power"):
        if name not in checks:
            fail(f"{report_path}: no check '{name}'")

    out = []
    out.append(f"Excerpt of the sign-off run in {os.path.basename(os.path.normpath(args.folder))}"
               + (f" ({args.title})" if args.title else ""))
    out.append("Written by tools/signoff_excerpt.py from the run's report.json and ir tables.")
    out.append("")
    out.append(f"verdict: SIGNOFF {report['verdict']}")
    out.append("")
    out.append("checks:")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        out.append(f"  {check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
    out.append("")
    out.append("failing items:")
    failing = [(name, item) for name, check in checks.items() for item in check.get("items", [])
               if item["status"] not in ("pass", "na")]
    if not failing:
        out.append("  none")
    for name, item in failing:
        out.append(f"  {name}:{item['name']}: {item['text'][:300]}")
    out.append("")
    out.append("worst paths (slack check):")
    for item in checks["slack"]["items"]:
        kind = item["name"].split("/")[0]
        if kind in ("setup", "hold", "recovery", "removal", "output_setup", "output_hold"):
            out.append(f"  {item['name']:22} {item['text'][:200]}")
    out.append("")
    out.append("static drop (ir check), at 0.63 V:")
    for net in ("VDD", "VSS"):
        (worst, where), phy = rail_drops(args.folder, net)
        out.append(f"  {net}: worst {worst * 1000:.1f} mV ({100 * worst / SUPPLY_V:.2f}%) at {where};"
                   f" PHY supply pins {phy * 1000:.1f} mV ({100 * phy / SUPPLY_V:.2f}%)")
    out.append("")
    out.append("power (power check):")
    for key, value in checks["power"].get("figures", {}).items():
        out.append(f"  {key} = {value['value']:.4g}")
    out.append("")
    out.append("figures:")
    for key, value in report["figures"].items():
        shown = value["value"] if isinstance(value, dict) else value
        out.append(f"  {key} = {shown}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
