#!/usr/bin/env python3
"""Table of a layout's signal pins from its DEF: port, layer, centre x and y, width and height in um."""
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: pin_table.py DEF [NAME OF THE LAYOUT]")
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) == 3 else path
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit(f"{path}: no UNITS line or PINS section")
    scale = float(units.group(1))
    rows = []
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+) ", statement)
        if not name or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        box = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$", statement)
        if len(box) != 1 or not place:
            sys.exit(f"{path}: pin {name.group(1)} is not one unrotated box")
        layer, x0, y0, x1, y1 = box[0]
        x, y = int(place.group(1)), int(place.group(2))
        rows.append((name.group(1).replace("\\", ""), layer,
                     (x + (int(x0) + int(x1)) / 2) / scale, (y + (int(y0) + int(y1)) / 2) / scale,
                     (int(x1) - int(x0)) / scale, (int(y1) - int(y0)) / scale))
    print(f"# Signal pins of {label}, written by scripts/pin_table.py")
    print("# port, layer, centre x and y, width and height in um")
    for row in sorted(rows):
        print("%-16s %-7s %10.3f %10.3f %6.3f %6.3f" % row)


if __name__ == "__main__":
    main()
