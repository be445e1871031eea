#!/usr/bin/env python3
"""Checks the block's abstract LEF and Liberty models against its final DEF, and the models' corners against each other."""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
EDGE_TOLERANCE_UM = 0.01


class Failure(Exception):
    pass


# DEF: outline and pins

def read_def(path):
    """Die box and {pin: {"direction", "use", "boxes"}} in microns, from the header and the PINS section."""
    units = die = None
    pins = {}
    current = None
    with open(path) as text:
        in_pins = False
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = words[1]
                pins[current] = {"direction": None, "use": "SIGNAL", "shapes": []}
            if current is None:
                raise Failure(f"DEF: pin statement before a pin name: '{line.strip()}'")
            if found := re.search(r"\+ DIRECTION (\w+)", line):
                pins[current]["direction"] = found[1]
            if found := re.search(r"\+ USE (\w+)", line):
                pins[current]["use"] = found[1]
            if found := re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                pins[current]["shapes"].append([found[1], *map(float, found.groups()[1:])])
            if found := re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line):
                if found[3] != "N":
                    raise Failure(f"DEF: pin {current} has orientation {found[3]}; only N is read")
                # Shapes are relative to the placement point of the port they follow
                for shape in pins[current]["shapes"]:
                    if len(shape) == 5:
                        shape += [float(found[1]), float(found[2])]
    if units is None or die is None:
        raise Failure(f"DEF {path}: no units or die area")
    if not pins:
        raise Failure(f"DEF {path}: no PINS section")
    scale = 1.0 / units
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise Failure(f"DEF: pin {name} has no direction")
        boxes = []
        for shape in pin["shapes"]:
            if len(shape) != 7:
                raise Failure(f"DEF: a shape of pin {name} has no placement")
            layer, x1, y1, x2, y2, px, py = shape
            boxes.append((layer, (px + min(x1, x2)) * scale, (py + min(y1, y2)) * scale,
                          (px + max(x1, x2)) * scale, (py + max(y1, y2)) * scale))
        pin["boxes"] = boxes
    return [value * scale for value in die], pins


# LEF: the block's abstract

def read_lef(text, macro):
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise Failure(f"LEF: no macro {macro}")
    body = found[1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failure("LEF: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, end = match.groups()
        if end != name:
            raise Failure(f"LEF: pin {name} ends as {end}")
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        boxes, layer = [], None
        for line in pin_body.splitlines():
            if layer_match := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = layer_match[1]
            elif rect := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
                boxes.append((layer, *map(float, rect.groups())))
        pins[name] = {"direction": direction[1] if direction else None,
                      "use": use[1] if use else "SIGNAL", "boxes": boxes}
    return (float(size[1]), float(size[2])), pins


def side(boxes, width, height):
    """The die edges that a pin's shapes touch."""
    sides = set()
    for _, lx, ly, ux, uy in boxes:
        if lx <= EDGE_TOLERANCE_UM:
            sides.add("west")
        if ux >= width - EDGE_TOLERANCE_UM:
            sides.add("east")
        if ly <= EDGE_TOLERANCE_UM:
            sides.add("south")
        if uy >= height - EDGE_TOLERANCE_UM:
            sides.add("north")
    return ",".join(sorted(sides)) or "inside"


def check_lef(die, def_pins, lef_size, lef_pins):
    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    if die[0] != 0 or die[1] != 0 or die_size != lef_size:
        raise Failure(f"LEF: SIZE {lef_size[0]} x {lef_size[1]} um, the DEF's die is {die}")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        raise Failure(f"LEF against DEF: missing pins {missing[:4]}, extra pins {extra[:4]} "
                      f"({len(missing)} and {len(extra)})")
    wrong = [name for name in def_pins if def_pins[name]["direction"] != lef_pins[name]["direction"]]
    if wrong:
        name = sorted(wrong)[0]
        raise Failure(f"LEF against DEF: direction differs at {len(wrong)} pins, such as {name} "
                      f"({lef_pins[name]['direction']} in LEF, {def_pins[name]['direction']} in DEF)")
    uses = [name for name in def_pins if def_pins[name]["use"] != lef_pins[name]["use"]]
    if uses:
        raise Failure(f"LEF against DEF: use differs at {len(uses)} pins, such as {sorted(uses)[0]}")
    width, height = die_size
    sides = {}
    for name, pin in def_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        def_side = side(pin["boxes"], width, height)
        lef_side = side(lef_pins[name]["boxes"], width, height)
        if def_side != lef_side or def_side == "inside":
            raise Failure(f"LEF against DEF: pin {name} lies on {lef_side} in LEF and on {def_side} in DEF")
        sides[def_side] = sides.get(def_side, 0) + 1
    return sides


# Liberty: the block's timing models

def groups(text, kind):
    """(name, body) of each group of a kind, with nested braces."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\s\")]*)\"?\s*\)\s*\{{", text):
        depth, at = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if not brace:
                raise Failure(f"Liberty: unbalanced braces in {kind} {match[1]}")
            depth += 1 if brace[0] == "{" else -1
            at = brace.end()
        found.append((match[1], text[match.end():at - 1], match.start(), at))
    return found


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", body, re.M)
    return match[1].strip() if match else None


def first_value(body, table):
    found = groups(body, table)
    if not found:
        return None
    values = re.search(r'values\s*\(\s*"([^"]+)"', found[0][1])
    if not values:
        raise Failure(f"Liberty: table {table} without values")
    return float(values[1].split(",")[0])


def read_liberty(text, cell):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = [body for name, body, _, _ in groups(text, "cell") if name == cell]
    if len(cells) != 1:
        raise Failure(f"Liberty: {len(cells)} cells named {cell}")
    pins = {}
    for name, body, _, _ in groups(cells[0], "pin"):
        direction = attribute(body, "direction")
        outputs = {}
        period = None
        for _, timing, _, _ in groups(body, "timing"):
            if attribute(timing, "timing_type") == "minimum_period":
                period = first_value(timing, "rise_constraint")
                continue
            if attribute(timing, "timing_type") != "rising_edge":
                continue
            # The earliest arc carries an sdf_cond; the latest has none
            kind = "earliest" if attribute(timing, "sdf_cond") else "latest"
            rise, fall = first_value(timing, "cell_rise"), first_value(timing, "cell_fall")
            values = [value for value in (rise, fall) if value is not None]
            if values:
                outputs[(attribute(timing, "related_pin"), kind)] = max(values)
        pins[name] = {"direction": direction, "clock_to_output": outputs, "minimum_period": period}
    return pins


def check_liberty(corner, def_pins, lib_pins):
    signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signal) - set(lib_pins))
    extra = sorted(set(lib_pins) - set(signal))
    if missing or extra:
        raise Failure(f"Liberty {corner} against DEF: missing ports {missing[:4]}, extra ports {extra[:4]} "
                      f"({len(missing)} and {len(extra)})")
    wrong = [name for name in signal if signal[name]["direction"].lower() != (lib_pins[name]["direction"] or "")]
    if wrong:
        raise Failure(f"Liberty {corner} against DEF: direction differs at {len(wrong)} ports, such as {sorted(wrong)[0]}")


def check_corners(libraries):
    """Every clock-to-output arc of the slow model is in the others, and falls from slow to typical to fast."""
    slow = libraries["ss"]
    arcs = 0
    for name, pin in slow.items():
        for key, slow_value in pin["clock_to_output"].items():
            values = {"ss": slow_value}
            for corner in ("tt", "ff"):
                other = libraries[corner].get(name, {}).get("clock_to_output", {})
                if key not in other:
                    raise Failure(f"Liberty {corner}: {name} has no {key[1]} arc from {key[0]}, which the slow model has")
                values[corner] = other[key]
            if not values["ff"] < values["tt"] < values["ss"]:
                raise Failure(f"Liberty: the {key[1]} clock-to-output of {name} from {key[0]} is not below the slow "
                              f"one's at the faster corners: SS {values['ss']:.1f}, TT {values['tt']:.1f}, "
                              f"FF {values['ff']:.1f}")
            arcs += 1
    if arcs == 0:
        raise Failure("Liberty ss: no clock-to-output arc at all")
    periods = 0
    for name, pin in slow.items():
        if pin["minimum_period"] is None:
            continue
        values = {corner: libraries[corner].get(name, {}).get("minimum_period") for corner in CORNERS}
        if None in values.values():
            raise Failure(f"Liberty: clock {name} has a minimum period in the slow model but not in every other")
        if not values["ff"] < values["tt"] < values["ss"]:
            raise Failure(f"Liberty: the minimum period of clock {name} is not below the slow one's at the faster "
                          f"corners: SS {values['ss']:.1f}, TT {values['tt']:.1f}, FF {values['ff']:.1f}")
        periods += 1
    if periods == 0:
        raise Failure("Liberty ss: no clock with a minimum period")
    return arcs, periods


def check(folder, layout, design):
    die, def_pins = layout
    lef_size, lef_pins = read_lef((folder / f"{design}.lef").read_text(), design)
    sides = check_lef(die, def_pins, lef_size, lef_pins)
    libraries = {}
    for corner in CORNERS:
        libraries[corner] = read_liberty((folder / f"{design}_{corner}.lib").read_text(), design)
        check_liberty(corner, def_pins, libraries[corner])
    arcs, periods = check_corners(libraries)
    signal = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    return (f"{len(def_pins)} pins of the DEF in the LEF with their directions and uses, the {signal} signal pins on "
            f"their sides ({', '.join(f'{count} {name}' for name, count in sorted(sides.items()))}); "
            f"every signal port in the SS, TT and FF Liberty; {arcs} clock-to-output arcs and the minimum period of "
            f"{periods} clocks fall from SS to TT to FF")


# Bad inputs

def remove_lef_pin(text, name):
    pattern = rf"^\s*PIN\s+{re.escape(name)}\s*$.*?^\s*END\s+{re.escape(name)}\s*$\n"
    edited, count = re.subn(pattern, "", text, count=1, flags=re.M | re.S)
    if count != 1:
        raise Failure(f"no LEF pin {name} to remove")
    return edited


def set_lef_direction(text, name, direction):
    pattern = rf"(^\s*PIN\s+{re.escape(name)}\s*$\s*DIRECTION\s+)\w+"
    edited, count = re.subn(pattern, rf"\g<1>{direction}", text, count=1, flags=re.M)
    if count != 1:
        raise Failure(f"no LEF pin {name} with a direction")
    return edited


def remove_liberty_pin(text, name):
    for pin, _, start, end in groups(text, "pin"):
        if pin == name:
            return text[:start] + text[end:]
    raise Failure(f"no Liberty pin {name} to remove")


def copy_minimum_periods(text, source):
    """The minimum_period values of the source model put into this one, pin by pin."""
    periods = {}
    for name, body, _, _ in groups(source, "pin"):
        for _, timing, _, _ in groups(body, "timing"):
            if attribute(timing, "timing_type") == "minimum_period":
                periods[name] = re.findall(r'values\s*\(\s*"([^"]+)"', timing)
    if not periods:
        raise Failure("no minimum period in the source model")
    edited = text
    for name, values in periods.items():
        pin = next((found for found in groups(edited, "pin") if found[0] == name), None)
        if pin is None:
            raise Failure(f"no Liberty pin {name} to edit")
        _, body, start, end = pin
        timing = next((found for found in groups(body, "timing")
                       if attribute(found[1], "timing_type") == "minimum_period"), None)
        if timing is None:
            raise Failure(f"pin {name} has no minimum period to edit")
        old_values = iter(values)
        new_timing = re.sub(r'(values\s*\(\s*")([^"]+)(")', lambda match: match[1] + next(old_values) + match[3],
                            body[timing[2]:timing[3]])
        body = body[:timing[2]] + new_timing + body[timing[3]:]
        block = edited[start:end]
        head = block[:block.index("{") + 1]
        edited = edited[:start] + head + body + "}" + edited[end:]
    return edited


def run_case(case, folder, layout, design):
    """A case names a view (lef, or the Liberty of ss, tt or ff), one edit, and words the failure must contain."""
    fields = {}
    for line in case.read_text().splitlines():
        if found := re.match(r"(\w+):\s?(.*)$", line):
            fields[found[1]] = found[2].strip()
    for key in ("view", "edit", "expect"):
        if key not in fields:
            raise Failure(f"case {case.name}: no '{key}:' line")
    view = fields["view"]
    if view != "lef" and view not in CORNERS:
        raise Failure(f"case {case.name}: view {view} is not lef, ss, tt or ff")
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for path in [folder / f"{design}.lef"] + [folder / f"{design}_{corner}.lib" for corner in CORNERS]:
            shutil.copy(path, scratch / path.name)
        target = scratch / (f"{design}.lef" if view == "lef" else f"{design}_{view}.lib")
        edit = fields["edit"].split()
        text = target.read_text()
        if edit[0] == "remove_pin" and len(edit) == 2:
            text = remove_lef_pin(text, edit[1]) if view == "lef" else remove_liberty_pin(text, edit[1])
        elif edit[0] == "set_direction" and len(edit) == 3 and view == "lef":
            text = set_lef_direction(text, edit[1], edit[2])
        elif edit[0] == "copy_of" and len(edit) == 2 and edit[1] in CORNERS and view != "lef":
            text = (folder / f"{design}_{edit[1]}.lib").read_text()
        elif edit[0] == "minimum_period_of" and len(edit) == 2 and edit[1] in CORNERS and view != "lef":
            text = copy_minimum_periods(text, (folder / f"{design}_{edit[1]}.lib").read_text())
        else:
            raise Failure(f"case {case.name}: unknown edit '{fields['edit']}' for view {view}")
        target.write_text(text)
        try:
            check(scratch, layout, design)
        except Failure as failure:
            if fields["expect"] not in str(failure):
                raise Failure(f"case {case.name} failed for another reason: {failure}")
            return str(failure)
    raise Failure(f"case {case.name}: the check passed on a bad input")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of DESIGN.lef and DESIGN_{ss,tt,ff}.lib")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the final DEF")
    parser.add_argument("--design", default="d2dcap")
    parser.add_argument("--cases", type=Path, default=Path(__file__).resolve().parents[1] / "cases" / "block_views",
                        help="bad inputs, each of which must fail")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_path)
        print(f"PASS views: {check(args.views, layout, args.design)}")
        cases = sorted(args.cases.glob("*.case"))
        if not cases:
            raise Failure(f"no bad inputs in {args.cases}")
        for case in cases:
            print(f"PASS {case.name} fails as it must: {run_case(case, args.views, layout, args.design)}")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
