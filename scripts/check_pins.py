#!/usr/bin/env python3
"""Signal pins and macro places of a DEF against those of a reference DEF."""
import argparse
import re
import sys


def signal_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        raise SystemExit(f"check pins: FAIL: {path} has no UNITS line or PINS section")
    pins = {}
    statements = [s for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        raise SystemExit(f"check pins: FAIL: {path} declares {section.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        words = " ".join(statement.split())
        head = re.match(r"- (\S+) \+ NET (\S+)", words)
        if not head:
            raise SystemExit(f"check pins: FAIL: {path}: unparsed pin {words[:80]}")
        if re.search(r"\+ USE (POWER|GROUND)", words):
            continue
        fields = {
            "net": head.group(2),
            "direction": re.findall(r"\+ DIRECTION (\S+)", words),
            "use": re.findall(r"\+ USE (\S+)", words),
            "shapes": re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", words),
            "place": re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", words),
        }
        if len(fields["shapes"]) != 1 or len(fields["place"]) != 1:
            raise SystemExit(f"check pins: FAIL: {path}: pin {head.group(1)} has not one shape and one place")
        pins[head.group(1)] = fields
    return int(units.group(1)), pins


def macros(path, pattern):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"check pins: FAIL: {path} has no COMPONENTS section")
    found = {}
    for statement in section.group(2).split(";"):
        words = " ".join(statement.split())
        head = re.match(r"- (\S+) (\S+)", words)
        if not head or not re.fullmatch(pattern, head.group(2)):
            continue
        place = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", words)
        if len(place) != 1:
            raise SystemExit(f"check pins: FAIL: {path}: macro {head.group(1)} is not placed")
        found[head.group(1)] = (head.group(2),) + place[0][1:]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--macros", metavar="PATTERN", help="also compare the places of cells of these masters")
    args = parser.parse_args()

    reference_units, reference = signal_pins(args.reference)
    layout_units, layout = signal_pins(args.layout)
    faults = []
    if reference_units != layout_units:
        faults.append(f"units {layout_units} against {reference_units}")
    for name in sorted(set(reference) - set(layout)):
        faults.append(f"{name}: missing")
    for name in sorted(set(layout) - set(reference)):
        faults.append(f"{name}: not in the reference")
    for name in sorted(set(reference) & set(layout)):
        for key, value in reference[name].items():
            if layout[name][key] != value:
                faults.append(f"{name}: {key} {layout[name][key]} against {value}")

    if args.macros:
        reference_macros = macros(args.reference, args.macros)
        layout_macros = macros(args.layout, args.macros)
        if not reference_macros:
            faults.append(f"no macro of {args.macros} in the reference")
        for name in sorted(set(reference_macros) | set(layout_macros)):
            if reference_macros.get(name) != layout_macros.get(name):
                faults.append(f"macro {name}: {layout_macros.get(name)} against {reference_macros.get(name)}")
        print(f"check pins: {len(layout_macros)} macros against {len(reference_macros)}")

    print(f"check pins: {len(layout)} signal pins of {args.layout} against {len(reference)} of {args.reference}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"check pins: FAIL: {len(faults)} differences")
        return 1
    print("check pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
