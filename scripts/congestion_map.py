#!/usr/bin/env python3
"""Congestion map of a global-routed database, drawn from the table of congestion_map.tcl."""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

TARGET_WIDTH = 1200
MACRO_GREY = (170, 170, 170)
OVER_COLOUR = (230, 0, 230)
FAR_OVER_COLOUR = (255, 255, 255)
FAR_OVER = 1.25
AREA_GCELLS = 4
MAX_RINGS = 300
LEGEND_BACKGROUND = (255, 255, 255)
TEXT_COLOUR = (0, 0, 0)
TEXT_SCALE = 2

# Colour ramp up to full, as (ratio, red, green, blue)
RAMP = np.array([
    (0.00, 10, 14, 60),
    (0.50, 20, 50, 150),
    (0.65, 0, 170, 70),
    (0.80, 245, 225, 0),
    (1.00, 220, 0, 0),
])

# 5 x 7 glyphs, one string of five bits per row
GLYPHS = """
A 01110 10001 10001 11111 10001 10001 10001
B 11110 10001 10001 11110 10001 10001 11110
C 01110 10001 10000 10000 10000 10001 01110
D 11110 10001 10001 10001 10001 10001 11110
E 11111 10000 10000 11110 10000 10000 11111
F 11111 10000 10000 11110 10000 10000 10000
G 01110 10001 10000 10111 10001 10001 01111
H 10001 10001 10001 11111 10001 10001 10001
I 01110 00100 00100 00100 00100 00100 01110
J 00111 00010 00010 00010 00010 10010 01100
K 10001 10010 10100 11000 10100 10010 10001
L 10000 10000 10000 10000 10000 10000 11111
M 10001 11011 10101 10101 10001 10001 10001
N 10001 10001 11001 10101 10011 10001 10001
O 01110 10001 10001 10001 10001 10001 01110
P 11110 10001 10001 11110 10000 10000 10000
Q 01110 10001 10001 10001 10101 10010 01101
R 11110 10001 10001 11110 10100 10010 10001
S 01111 10000 10000 01110 00001 00001 11110
T 11111 00100 00100 00100 00100 00100 00100
U 10001 10001 10001 10001 10001 10001 01110
V 10001 10001 10001 10001 10001 01010 00100
W 10001 10001 10001 10101 10101 10101 01010
X 10001 10001 01010 00100 01010 10001 10001
Y 10001 10001 01010 00100 00100 00100 00100
Z 11111 00001 00010 00100 01000 10000 11111
0 01110 10001 10011 10101 11001 10001 01110
1 00100 01100 00100 00100 00100 00100 01110
2 01110 10001 00001 00010 00100 01000 11111
3 11111 00010 00100 00010 00001 10001 01110
4 00010 00110 01010 10010 11111 00010 00010
5 11111 10000 11110 00001 00001 10001 01110
6 00110 01000 10000 11110 10001 10001 01110
7 11111 00001 00010 00100 01000 01000 01000
8 01110 10001 10001 01110 10001 10001 01110
9 01110 10001 10001 01111 00001 00010 01100
% 11000 11001 00010 00100 01000 10011 00011
. 00000 00000 00000 00000 00000 01100 01100
, 00000 00000 00000 00000 01100 00100 01000
- 00000 00000 00000 11111 00000 00000 00000
_ 00000 00000 00000 00000 00000 00000 11111
: 00000 01100 01100 00000 01100 01100 00000
/ 00000 00001 00010 00100 01000 10000 00000
> 01000 00100 00010 00001 00010 00100 01000
< 00010 00100 01000 10000 01000 00100 00010
( 00010 00100 01000 01000 01000 00100 00010
) 01000 00100 00010 00010 00010 00100 01000
= 00000 00000 11111 00000 11111 00000 00000
"""
FONT = {}
for line in GLYPHS.strip().splitlines():
    character, *bits = line.split()
    FONT[character] = np.array([[bit == "1" for bit in row] for row in bits])


def fail(message):
    print(f"congestion map: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    die = None
    layers = []
    vertical = []
    grid_x = grid_y = None
    macros = []
    cells = []
    with open(path, newline="") as table:
        for record in csv.reader(line for line in table if not line.startswith("#")):
            if not record:
                continue
            kind = record[0]
            if kind == "gcell":
                cells.append(record[1:])
            elif kind == "macro":
                macros.append((record[1], *map(float, record[2:6])))
            elif kind == "layer":
                layers.append(record[1])
                vertical.append(record[2] == "VERTICAL")
            elif kind == "die":
                die = tuple(map(float, record[1:5]))
            elif kind == "grid_x":
                grid_x = np.array(record[1:], dtype=float)
            elif kind == "grid_y":
                grid_y = np.array(record[1:], dtype=float)
    if die is None or grid_x is None or grid_y is None or not layers:
        fail(f"{path} lacks the die, grid or layer records of congestion_map.tcl")
    if not cells:
        fail(f"{path} holds no gcell records")

    # usage, crossing and capacity by layer, row and column
    counts = np.zeros((3, len(layers), len(grid_y) - 1, len(grid_x) - 1), dtype=int)
    layer_index = {name: index for index, name in enumerate(layers)}
    names = np.array([layer_index[cell[0]] for cell in cells])
    numbers = np.array([cell[1:6] for cell in cells], dtype=int)
    for field in range(3):
        counts[field, names, numbers[:, 1], numbers[:, 0]] = numbers[:, 2 + field]
    return die, layers, vertical, grid_x, grid_y, macros, counts


def ratios(count, capacity):
    """Count over capacity, infinite where a count meets no track."""
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(capacity > 0, count / np.maximum(capacity, 1), np.where(count > 0, np.inf, 0.0))


def colours(ratio):
    """RGB of each ratio, as uint8 with a trailing axis of three."""
    clipped = np.minimum(ratio, 1.0)
    rgb = np.stack([np.interp(clipped, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)
    rgb[ratio > 1.0] = OVER_COLOUR
    rgb[ratio > FAR_OVER] = FAR_OVER_COLOUR
    return rgb.round().astype(np.uint8)


def draw_text(image, x, y, text, colour=TEXT_COLOUR):
    for character in text.upper():
        glyph = FONT.get(character)
        if glyph is not None:
            block = np.kron(glyph, np.ones((TEXT_SCALE, TEXT_SCALE), dtype=bool))
            height, width = block.shape
            region = image[y:y + height, x:x + width]
            region[block[:region.shape[0], :region.shape[1]]] = colour
        x += 6 * TEXT_SCALE
    return x


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def draw_box(image, left, top, right, bottom, colour):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if left > right or top > bottom:
        return
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    rows = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, 3 * width)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


def draw_map(die, grid_x, grid_y, macros, ratio, lines):
    # Each ordinary gcell gets a whole number of pixels; the wider last gcell is drawn to scale.
    block = max(1, round(TARGET_WIDTH / ratio.shape[1]))
    pixels_per_um = block / np.median(np.diff(grid_x))
    map_width = int(round((die[2] - die[0]) * pixels_per_um))
    map_height = int(round((die[3] - die[1]) * pixels_per_um))
    x = die[0] + (np.arange(map_width) + 0.5) / pixels_per_um
    y = die[3] - (np.arange(map_height) + 0.5) / pixels_per_um
    columns = np.clip(np.searchsorted(grid_x, x, side="right") - 1, 0, ratio.shape[1] - 1)
    rows = np.clip(np.searchsorted(grid_y, y, side="right") - 1, 0, ratio.shape[0] - 1)
    cell_colours = colours(ratio)

    legend_height = 96 + 20 * len(lines)
    image = np.empty((map_height + legend_height, map_width, 3), dtype=np.uint8)
    image[:] = LEGEND_BACKGROUND
    image[:map_height] = cell_colours[rows[:, None], columns[None, :]]

    # Macro outlines, two pixels wide
    for _, x_min, y_min, x_max, y_max in macros:
        left = int(round((x_min - die[0]) * pixels_per_um))
        right = int(round((x_max - die[0]) * pixels_per_um)) - 1
        top = int(round((die[3] - y_max) * pixels_per_um))
        bottom = int(round((die[3] - y_min) * pixels_per_um)) - 1
        draw_box(image[:map_height], left, top, right, bottom, MACRO_GREY)
        draw_box(image[:map_height], left + 1, top + 1, right - 1, bottom - 1, MACRO_GREY)

    # A gcell over capacity is a pixel or two wide, so it also gets a ring that can be seen.
    # Past a few hundred, the rings would hide the map and the colour alone shows them.
    over = np.nonzero(ratio > 1.0)
    if len(over[0]) > MAX_RINGS:
        over = ((), ())
    for row, column in zip(*over):
        centre_x = int(round((grid_x[column] + grid_x[column + 1]) / 2 * pixels_per_um - die[0] * pixels_per_um))
        centre_y = int(round((die[3] - (grid_y[row] + grid_y[row + 1]) / 2) * pixels_per_um))
        draw_box(image[:map_height], centre_x - 5, centre_y - 5, centre_x + 5, centre_y + 5, OVER_COLOUR)

    # Legend
    margin = 10
    top = map_height + 8
    for line in lines:
        draw_text(image, margin, top, line)
        top += 20
    bar_top = top + 4
    bar_height = 18
    pixels_per_percent = min(8, (map_width - 2 * margin) // 132)
    bar = colours(np.arange(131 * pixels_per_percent) / (100.0 * pixels_per_percent))
    image[bar_top:bar_top + bar_height, margin:margin + len(bar)] = bar[None, :, :]
    draw_box(image, margin - 1, bar_top - 1, margin + len(bar), bar_top + bar_height, TEXT_COLOUR)
    for percent in (0, 50, 90, 100, 125):
        tick = margin + percent * pixels_per_percent
        image[bar_top + bar_height:bar_top + bar_height + 5, tick] = TEXT_COLOUR
        text = f"{percent}%"
        draw_text(image, max(0, tick - text_width(text) // 2), bar_top + bar_height + 8, text)
    key_top = bar_top + bar_height + 30
    x = margin
    for swatch, text in ((OVER_COLOUR, "OVER 100%"), (FAR_OVER_COLOUR, "OVER 125% OR NO TRACKS"),
                         (MACRO_GREY, "MACRO OUTLINE")):
        image[key_top:key_top + 14, x:x + 24] = swatch
        draw_box(image, x, key_top, x + 23, key_top + 13, TEXT_COLOUR)
        x = draw_text(image, x + 32, key_top, text) + 24
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table written by congestion_map.tcl")
    parser.add_argument("--png", help="picture to write (default: the table's name with .png)")
    parser.add_argument("--layer", help="draw one layer instead of the highest ratio over all layers")
    parser.add_argument("--measure", choices=("edge", "cover"), default="edge",
                        help="edge: nets crossing each gcell edge (default); cover: nets with a guide in the gcell")
    parser.add_argument("--title", default="", help="title for the summary and the legend")
    arguments = parser.parse_args()

    if not Path(arguments.table).is_file():
        fail(f"no table {arguments.table}")
    die, layers, vertical, grid_x, grid_y, macros, (usage, crossing, capacity) = read_table(arguments.table)
    if usage.sum() == 0:
        fail(f"{arguments.table} shows no guide usage on any layer")

    # Ratios to rank, and the ratio of each gcell for the picture
    # An edge joins a gcell to the next one along the layer's direction and has that gcell's
    # tracks. A gcell is drawn with the fuller of its two edges.
    if arguments.measure == "edge":
        counts = crossing
        ratio = ratios(crossing, capacity)
        cell_ratio = ratio.copy()
        for index, is_vertical in enumerate(vertical):
            if is_vertical:
                cell_ratio[index, 1:, :] = np.maximum(cell_ratio[index, 1:, :], ratio[index, :-1, :])
            else:
                cell_ratio[index, :, 1:] = np.maximum(cell_ratio[index, :, 1:], ratio[index, :, :-1])
        measure = "nets across gcell edges"
    else:
        counts = usage
        ratio = ratios(usage, capacity)
        cell_ratio = ratio
        measure = "nets with a guide in the gcell"

    if arguments.layer:
        if arguments.layer not in layers:
            fail(f"no layer {arguments.layer} in the table, only {' '.join(layers)}")
        shown = [layers.index(arguments.layer)]
        label = f"{measure} per adjusted track on {arguments.layer}"
    else:
        shown = list(range(len(layers)))
        label = f"{measure} per adjusted track, highest of {layers[0]} to {layers[-1]}"
    lines = [arguments.title, label] if arguments.title else [label]
    drawn = cell_ratio[shown].max(axis=0)

    png = arguments.png or str(Path(arguments.table).with_suffix(".png"))
    write_png(png, draw_map(die, grid_x, grid_y, macros, drawn, lines))

    # Summary
    unit = "edges" if arguments.measure == "edge" else "gcells"
    print(f"congestion map: {arguments.title}" if arguments.title else "congestion map")
    print(f"  table {arguments.table}, {usage.shape[2]} x {usage.shape[1]} gcells, picture {png}")
    print(f"  {measure} per adjusted track, an estimate: macro and supply-wire obstructions are not subtracted")
    print(f"  {'layer':8} {'direction':10} {'nets':>8} {'tracks':>8} {unit + ' > 90%':>14} {unit + ' > 100%':>15}")
    for index, name in enumerate(layers):
        direction = "vertical" if vertical[index] else "horizontal"
        print(f"  {name:8} {direction:10} {counts[index].sum():8d} {capacity[index].sum():8d}"
              f" {np.count_nonzero(ratio[index] > 0.9):14d} {np.count_nonzero(ratio[index] > 1.0):15d}")

    picked_counts = counts[shown]
    picked_ratio = ratio[shown]
    print(f"  worst {unit}:")
    print(f"  {'layer':8} {'nets':>5} {'tracks':>6} {'ratio':>6}  area (um)")
    for flat in np.lexsort((-picked_counts.ravel(), -picked_ratio.ravel()))[:10]:
        position, row, column = np.unravel_index(flat, picked_counts.shape)
        if picked_counts[position, row, column] == 0:
            break
        index = shown[position]
        last_row = row + 1 if arguments.measure == "edge" and vertical[index] else row
        last_column = column + 1 if arguments.measure == "edge" and not vertical[index] else column
        area = (f"({grid_x[column]:.1f}, {grid_y[row]:.1f}) - "
                f"({grid_x[last_column + 1]:.1f}, {grid_y[last_row + 1]:.1f})")
        print(f"  {layers[index]:8} {counts[index, row, column]:5d} {capacity[index, row, column]:6d}"
              f" {ratio[index, row, column]:6.0%}  {area}")

    # Tightest areas of 4 x 4 gcells that do not overlap, by their mean drawn ratio
    # Ratios are cut at 200% first, so that a single gcell without tracks can't make an area.
    size = AREA_GCELLS
    means = sliding_window_view(np.minimum(drawn, 2.0), (size, size)).mean(axis=(2, 3))
    taken = np.zeros(drawn.shape, dtype=bool)
    found = 0
    print(f"  tightest areas of {size} x {size} gcells:")
    for flat in np.argsort(-means, axis=None, kind="stable"):
        row, column = np.unravel_index(flat, means.shape)
        if taken[row:row + size, column:column + size].any():
            continue
        taken[row:row + size, column:column + size] = True
        print(f"  ({grid_x[column]:.1f}, {grid_y[row]:.1f}) - ({grid_x[column + size]:.1f}, {grid_y[row + size]:.1f})"
              f"  mean {means[row, column]:.0%}")
        found += 1
        if found == 5:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
