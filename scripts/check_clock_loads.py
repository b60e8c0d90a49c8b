#!/usr/bin/env python3
"""Count the clock tree cells of a flat netlist that drive nothing.

The clock trees are traced from the clock ports through buffers, inverters,
delay cells and clock gates. A tree cell whose output net reaches no other pin
and no port is loadless. The check passes when the count is at most --max
(zero unless given), and fails on a netlist it cannot read.
"""
import argparse
import re
import sys
from collections import defaultdict

TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*|slgcp|lgcp)_?\d*$")
INPUTS = {"A", "CLK"}
OUTPUTS = {"X", "Y", "GCLK"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise SystemExit(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = set()
    pins = defaultdict(list)
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            ports.add(words[-1])
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                for name in re.findall(r"(\\\S+|[\w\[\]]+)", statement[6:]):
                    pins[name].append(("assign", "assign"))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        cells[name] = master
        for pin, net in PIN.findall(connections):
            if net:
                pins[net].append((name, pin))
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return ports, pins, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clocks", default="clk pclk", help="clock ports, space separated")
    parser.add_argument("--max", type=int, default=0, help="loadless tree cells allowed")
    args = parser.parse_args()

    ports, pins, cells = read_netlist(args.netlist)
    outputs = defaultdict(list)
    for net, connections in pins.items():
        for inst, pin in connections:
            if inst != "assign" and pin in OUTPUTS:
                outputs[inst].append(net)
    # Breadth-first from the clock ports through the tree cells' inputs to their outputs
    nets = []
    for clock in args.clocks.split():
        if clock not in ports:
            raise SystemExit(f"{args.netlist}: no clock port {clock}")
        nets.append(clock)
    tree = set()
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins[net]:
            if inst == "assign" or pin not in INPUTS or not TREE_CELL.match(cells[inst]) or inst in tree:
                continue
            tree.add(inst)
            nets.extend(outputs[inst])
    loadless = []
    for inst in sorted(tree):
        if not outputs[inst]:
            loadless.append((inst, "no net"))
            continue
        for net in outputs[inst]:
            others = [connection for connection in pins[net] if connection[0] != inst]
            if not others and net not in ports:
                loadless.append((inst, net))
    for inst, net in loadless:
        print(f"loadless clock tree cell: {inst} ({cells[inst]}) drives {net}")
    print(f"clock tree cells: {len(tree)} traced from {args.clocks}, {len(loadless)} without loads")
    if len(loadless) > args.max:
        print(f"FAIL: {len(loadless)} loadless clock tree cells, at most {args.max} allowed")
        return 1
    print("PASS: clock tree cells all drive loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
