"""Picture of a metal-only ECO from its final DEF: the outline, the macros, the routed wires of the
nets that the change connected or rerouted, and the spare cells, used and free."""
import argparse
import glob
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
from congestion_map import draw_box, draw_text, write_png  # noqa: E402

UM_PER_PIXEL = 3.0
MACRO = (205, 205, 205)
NEW_NET = (200, 30, 30)
OLD_NET = (40, 80, 200)
USED = (0, 150, 0)
FREE = (150, 150, 150)
OUTLINE = (0, 0, 0)
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def fail(message):
    print(f'change map: FAIL: {message}')
    sys.exit(1)


def macro_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lef', '*.lef')):
        text = open(path).read()
        for name, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail('no SRAM LEF under $PDK_ROOT')
    return sizes


def read_changes(path):
    nets, spares = [], []
    for line in open(path):
        fields = line.split()
        if fields[:1] == ['net']:
            nets.append(fields[1])
        elif fields[:1] == ['spare']:
            spares.append((float(fields[4]), float(fields[5]), fields[6] == 'used'))
    if not nets or not spares:
        fail(f'no nets or no spare cells in {path}')
    return nets, spares


def read_def(path, wanted):
    die, unit, macros, wires = None, None, [], {}
    section, current = None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            unit = float(words[3])
        elif words[0] == 'DIEAREA':
            numbers = [float(value) for value in re.findall(r'-?\d+', line)]
            die = numbers[2] / unit, numbers[3] / unit
        elif words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS') and len(words) > 1:
            section = words[0]
        elif words[0] == 'END' and len(words) > 1:
            section = None
        elif section == 'COMPONENTS' and words[0] == '-' and words[2].startswith('RM_IHPSG13'):
            place = re.search(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', line)
            macros.append((words[2], float(place.group(1)) / unit, float(place.group(2)) / unit, place.group(3)))
        elif section == 'NETS':
            if words[0] == '-':
                name = words[1].replace('\\', '')
                current = name if name in wanted else None
                if current:
                    wires[current] = []
            if current and ('ROUTED' in words or 'NEW' in words):
                points, last = [], None
                for x, y in POINT.findall(line.split('RECT')[0]):
                    x = last[0] if x == '*' else float(x) / unit
                    y = last[1] if y == '*' else float(y) / unit
                    last = (x, y)
                    points.append(last)
                if len(points) >= 2:
                    wires[current].append(points[:2])
            if current and line.rstrip().endswith(';'):
                current = None
    if die is None:
        fail(f'no DIEAREA in {path}')
    missing = sorted(set(wanted) - set(wires))
    if missing:
        fail(f'{len(missing)} nets of the change are not in {path}, for example {missing[0]}')
    return die, macros, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('changes', help="the ECO stage's record")
    parser.add_argument('png')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    nets, spares = read_changes(args.changes)
    names = {net.replace('\\', ''): net for net in nets}
    die, macros, wires = read_def(args.def_file, set(names))
    sizes = macro_sizes()
    width, height = int(die[0] / UM_PER_PIXEL) + 1, int(die[1] / UM_PER_PIXEL) + 1
    top = 30
    image = np.full((height + top, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return int(x / UM_PER_PIXEL), top + height - 1 - int(y / UM_PER_PIXEL)

    for master, x, y, orient in macros:
        if master not in sizes:
            fail(f'no size for {master}')
        w, h = sizes[master] if orient in ('N', 'S', 'FN', 'FS') else sizes[master][::-1]
        left, bottom = pixel(x, y)
        right, upper = pixel(x + w, y + h)
        draw_box(image, left, upper, right, bottom, MACRO)
    for name, segments in wires.items():
        colour = NEW_NET if name.startswith('erase_') or name.startswith('id_') else OLD_NET
        for (x1, y1), (x2, y2) in segments:
            (c1, r1), (c2, r2) = pixel(x1, y1), pixel(x2, y2)
            image[min(r1, r2):max(r1, r2) + 2, min(c1, c2):max(c1, c2) + 2] = colour
    for x, y, used in spares:
        column, row = pixel(x, y)
        size = 3 if used else 1
        image[row - size:row + size + 1, column - size:column + size + 1] = USED if used else FREE
    image[top, :] = OUTLINE
    image[-1, :] = OUTLINE
    image[top:, 0] = OUTLINE
    image[top:, -1] = OUTLINE
    draw_text(image, 6, 8, args.title or os.path.basename(args.def_file))
    write_png(args.png, image)
    count = sum(len(segments) for segments in wires.values())
    print(f'change map: {len(wires)} nets, {count} wire segments, {sum(1 for _, _, used in spares if used)} spare cells used, {args.png}')


if __name__ == '__main__':
    main()
