#!/usr/bin/env python3
"""Routed length of some nets of a DEF, by layer."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def net_names(changes):
    names = []
    with open(changes) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == 'net':
                names.append(words[1].replace('\\', ''))
    if not names:
        sys.exit(f'{changes}: no nets listed')
    return names


def def_name(name):
    return name.replace('[', r'\[').replace(']', r'\]')


def read_nets(path, wanted):
    """Statements of the wanted nets in the NETS section, keyed by name."""
    found = {}
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not section:
        sys.exit(f'{path}: no NETS section')
    for statement in section.group(1).split(';'):
        words = statement.split()
        if len(words) >= 2 and words[0] == '-':
            name = words[1].replace('\\', '')
            if name in wanted:
                found[name] = statement
    return units, found


def lengths(statement, units):
    """Length of each layer's wire in microns, from the routing points."""
    by_layer = defaultdict(float)
    routing = re.split(r'\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+', statement)[1:]
    for segment in routing:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(segment):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            by_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return by_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('changes', help='list of the stage, with a line "net NAME" for each net')
    args = parser.parse_args()

    names = net_names(args.changes)
    units, found = read_nets(args.def_file, set(names))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f'{args.def_file}: nets not found: {", ".join(missing)}')
    print(f'Routed length of the changed nets in {args.def_file} (um)')
    for name in names:
        by_layer = lengths(found[name], units)
        if not by_layer:
            sys.exit(f'{args.def_file}: net {name} has no routing')
        layers = ', '.join(f'{layer} {length:.1f}' for layer, length in sorted(by_layer.items()))
        print(f'{name:32s} {sum(by_layer.values()):7.1f}  {layers}')


if __name__ == '__main__':
    main()
