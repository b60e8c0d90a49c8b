#!/usr/bin/env python3
# Power by cell class, unit and clock gate from the sign-off power check

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWERS = COLUMNS[2:]

# Library cells
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
FILLER = re.compile(r"sg13g2_(fill|decap)_")
TAP = re.compile(r"sg13g2_\w*tap")
ANTENNA = re.compile(r"sg13g2_antenna")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
STANDARD = re.compile(r"sg13g2_")
MACRO_CLOCK = re.compile(r"(^|_)CLK$")
REPAIR = re.compile(r"(load_slew|fanout|rebuffer|max_cap|split|hold|wire|input|output)\d+$|port_buffer_")

UNIT_GATES = {"u_buffers_gate", "u_derivative_gate", "u_transform_gate", "u_subtract_gate", "u_output_gate"}

# Classes in table order
CLASSES = [
    "registers behind the unit gates",
    "registers behind other gates",
    "registers on free-running clocks",
    "clock gates",
    "clock tree above the gates",
    "clock tree below a gate",
    "other logic",
    "work RAMs",
    "buffer RAMs and twiddle tables",
    "repair and port buffers",
    "spare cells",
    "tie cells",
    "antenna diodes",
    "tap cells",
    "filler and decap cells",
]


class TableError(Exception):
    pass


# Instance table

def read_instances(path):
    lines = {}
    with open(path, newline="") as table:
        header = table.readline().rstrip("\r\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise TableError(f"{path}: column missing: {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: "
                                 f"{line.strip()}")
            name, cell = fields[index[0]], fields[index[1]]
            if not name or not cell:
                raise TableError(f"{path}:{number}: empty instance or cell name")
            try:
                power = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: power is not a number: {line.strip()}")
            if not all(math.isfinite(value) for value in power):
                raise TableError(f"{path}:{number}: power is not finite: {line.strip()}")
            if name in lines:
                raise TableError(f"{path}:{number}: instance {name} listed twice")
            lines[name] = (number, cell, power)
    if not lines:
        raise TableError(f"{path}: no instances")
    return lines


# Flat Verilog netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},.;:=#])|(.)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}


def tokenize(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind is None:
            continue
        if kind == 5:
            line = text.count("\n", 0, match.start()) + 1
            raise TableError(f"{path}:{line}: unexpected character {match.group(5)!r}")
        tokens.append((kind, match.group(kind), match.start()))
    return text, tokens


def read_netlist(path):
    text, tokens = tokenize(path)
    netlist = Netlist()
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise TableError(f"{path}: unexpected end of file")
        value = tokens[position][1]
        if expected is not None and value != expected:
            raise TableError(f"{where()}: expected {expected!r}, found {value!r}")
        position += 1
        return value

    def name():
        kind = tokens[position][0] if position < len(tokens) else None
        if kind not in (1, 2):
            raise TableError(f"{where()}: expected a name, found {peek()!r}")
        return take()

    def number():
        if position >= len(tokens) or tokens[position][0] != 3 or "'" in tokens[position][1]:
            raise TableError(f"{where()}: expected a number, found {peek()!r}")
        return int(take())

    def bits(base):
        width = netlist.widths.get(base)
        if width is None:
            return [base]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]

    # Expression of a connection, as a list of bit nets, None for a constant bit
    def expression():
        if peek() == "{":
            take("{")
            result = expression()
            while peek() == ",":
                take(",")
                result += expression()
            take("}")
            return result
        if position < len(tokens) and tokens[position][0] == 3:
            value = take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        base = name()
        if peek() != "[":
            return bits(base)
        take("[")
        high = number()
        if peek() == ":":
            take(":")
            low = number()
            take("]")
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        take("]")
        return [f"{base}[{high}]"]

    modules = 0
    while position < len(tokens):
        take("module")
        modules += 1
        if modules > 1:
            raise TableError(f"{where()}: a second module, the netlist is not flat")
        name()
        if peek() == "(":
            take("(")
            while peek() != ")":
                take()
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in DECLARATIONS:
                width = None
                if peek() == "[":
                    take("[")
                    high = number()
                    take(":")
                    low = number()
                    take("]")
                    width = (high, low)
                while True:
                    declared = name()
                    if width:
                        netlist.widths[declared] = width
                    if keyword in ("input", "output", "inout"):
                        for bit in bits(declared):
                            netlist.ports[bit] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise TableError(f"{where()}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if source is not None:
                        netlist.aliases[target] = source
            else:
                master = keyword
                if peek() == "#":
                    raise TableError(f"{where()}: parameters on instance of {master}")
                instance = name()
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = name()
                    take("(")
                    connected = [] if peek() == ")" else expression()
                    take(")")
                    if len(connected) == 1:
                        pins[pin] = connected[0]
                    else:
                        for offset, bit in enumerate(connected):
                            pins[f"{pin}[{len(connected) - 1 - offset}]"] = bit
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if instance in netlist.cells:
                    raise TableError(f"{where()}: instance {instance} declared twice")
                netlist.cells[instance] = (master, pins)
        take("endmodule")
    if not netlist.cells:
        raise TableError(f"{path}: no cell instances")
    return netlist


def connect(netlist):
    def resolve(net):
        seen = set()
        while net in netlist.aliases:
            if net in seen:
                raise TableError(f"assign loop at net {net}")
            seen.add(net)
            net = netlist.aliases[net]
        return net

    drivers = {}
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[resolve(port)] = ("port", port)
        else:
            loads[resolve(port)].append(("port", port))
    for instance, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            net = resolve(net)
            pins[pin] = net
            if pin.split("[")[0] in OUTPUT_PINS:
                if net in drivers:
                    raise TableError(f"net {net} has two drivers, {drivers[net][1]} and {instance}/{pin}")
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return drivers, loads


# Clock tracing

def clock_pins(master, pins):
    if CLOCK_GATE.match(master):
        return ["CLK"]
    if REGISTER.match(master):
        return [pin for pin in ("CLK", "GATE", "GATE_N") if pin in pins][:1] or ["CLK"]
    if not STANDARD.match(master):
        return sorted(pin for pin in pins if MACRO_CLOCK.search(pin))
    return []


class Clocks:
    def __init__(self, netlist, drivers, loads):
        self.netlist = netlist
        self.drivers = drivers
        self.loads = loads
        self.sources = {}

    # Source of a clock net: ("gate", instance) or ("port", name)
    def trace(self, net, origin):
        path = []
        while net not in self.sources:
            if net is None:
                raise TableError(f"clock of {origin} cannot be traced: a pin on its path is unconnected or tied")
            if net in path:
                raise TableError(f"clock of {origin} cannot be traced: loop at net {net}")
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise TableError(f"clock of {origin} cannot be traced: net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                self.sources[net] = ("port", pin)
                break
            master, pins = self.netlist.cells[instance]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                self.sources[net] = ("gate", instance)
                break
            if PASS_THROUGH.match(master) and "A" in pins:
                net = pins["A"]
                continue
            raise TableError(f"clock of {origin} cannot be traced: net {net} is driven by {instance} ({master}), "
                             "which is no buffer, inverter, delay cell, clock gate or port")
        source = self.sources[net]
        for step in path:
            self.sources[step] = source
        return source

    def sinks(self):
        result = set()
        for instance, (master, pins) in self.netlist.cells.items():
            for pin in clock_pins(master, pins):
                result.add((instance, pin))
        return result

    # Source of a net through buffers, or None where the path meets anything else
    def source(self, net):
        try:
            return self.trace(net, net)
        except TableError:
            return None

    # Buffers, inverters and delay cells on a clock whose output reaches only clock pins
    # A cell on a clock that drives nothing still switches with it, so it stays in the tree.
    def tree(self, sinks, roots):
        output = {}
        for instance, (master, pins) in self.netlist.cells.items():
            if PASS_THROUGH.match(master) and self.source(pins.get("A")) in roots:
                output[instance] = pins.get("X", pins.get("Y"))
        members = set(output)
        changed = True
        while changed:
            changed = False
            for instance in list(members):
                fanout = self.loads.get(output[instance], [])
                if not all((load, pin) in sinks or (load in members and pin == "A") for load, pin in fanout):
                    members.discard(instance)
                    changed = True
        return members


# Classes

def classify(netlist, clocks):
    sinks = clocks.sinks()
    register_source = {}
    macro_sources = {}
    gate_parent = {}
    for instance, pin in sorted(sinks):
        master, pins = netlist.cells[instance]
        if pin not in pins:
            raise TableError(f"clock of {instance} cannot be traced: pin {pin} is not connected")
        source = clocks.trace(pins[pin], f"{instance}/{pin}")
        if CLOCK_GATE.match(master):
            gate_parent[instance] = source
        elif REGISTER.match(master):
            register_source[instance] = source
        else:
            macro_sources.setdefault(instance, set()).add(source)

    # A unit gate takes its clock from a port
    unit_gates = {gate for gate, parent in gate_parent.items()
                  if gate.split(".")[0] in UNIT_GATES and parent[0] == "port"}

    roots = set(register_source.values()) | set(gate_parent.values())
    for sources in macro_sources.values():
        roots |= sources
    tree = clocks.tree(sinks, roots)
    for instance in sorted(tree):
        output = netlist.cells[instance][1]
        if not clocks.loads.get(output.get("X", output.get("Y"))):
            print(f"power_table: note: clock tree cell {instance} drives nothing", file=sys.stderr)
    tree_source = {instance: clocks.trace(netlist.cells[instance][1]["A"], instance) for instance in tree}

    classes = {}
    groups = {}
    for instance, (master, pins) in netlist.cells.items():
        if FILLER.match(master):
            kind = "filler and decap cells"
        elif TAP.match(master):
            kind = "tap cells"
        elif ANTENNA.match(master):
            kind = "antenna diodes"
        elif instance in register_source:
            source = register_source[instance]
            groups[instance] = source
            if source[0] == "port":
                kind = "registers on free-running clocks"
            elif source[1] in unit_gates:
                kind = "registers behind the unit gates"
            else:
                kind = "registers behind other gates"
        elif instance in gate_parent:
            kind = "clock gates"
        elif instance in macro_sources:
            groups[instance] = sorted(macro_sources[instance])[0]
            kind = "work RAMs" if "_2P_" in master else "buffer RAMs and twiddle tables"
        elif instance in tree:
            groups[instance] = tree_source[instance]
            kind = "clock tree above the gates" if tree_source[instance][0] == "port" else "clock tree below a gate"
        elif instance.startswith("spare"):
            kind = "spare cells"
        elif TIE.match(master):
            kind = "tie cells"
        elif REPAIR.match(instance) and PASS_THROUGH.match(master):
            kind = "repair and port buffers"
        else:
            kind = "other logic"
        classes[instance] = kind
    return classes, groups, gate_parent, unit_gates


# Unit of a cell by its name, or at the top by the one unit that its loads belong to
def assign_units(netlist, loads):
    units = {}
    outputs = {}
    for instance, (master, pins) in netlist.cells.items():
        if "." in instance:
            units[instance] = instance.split(".")[0]
        else:
            outputs[instance] = [net for pin, net in pins.items() if net and pin.split("[")[0] in OUTPUT_PINS]

    for start in outputs:
        stack = [start]
        opened = set()
        while stack:
            instance = stack[-1]
            if instance in units:
                stack.pop()
                continue
            fanout = [load for net in outputs[instance] for load, _ in loads.get(net, [])]
            if instance not in opened:
                opened.add(instance)
                stack += [load for load in fanout if load != "port" and load not in units and load not in opened]
                continue

            # Loads still open close a loop through registers at the top and are left out
            found = {"top" if load == "port" else units[load] for load in fanout if load == "port" or load in units}
            units[instance] = found.pop() if len(found) == 1 else "top"
            stack.pop()
    return units


# Inputs against each other

def check_instances(lines, netlist):
    physical = [name for name, (_, cell, _) in lines.items() if FILLER.match(cell) or TAP.match(cell)]
    exempt = set()
    if not any(FILLER.match(master) or TAP.match(master) for master, _ in netlist.cells.values()):
        exempt = set(physical)
    absent = sorted(name for name in lines if name not in netlist.cells and name not in exempt)
    unlisted = sorted(name for name in netlist.cells if name not in lines)
    for names, text in ((absent, "in the power table but not in the netlist"),
                        (unlisted, "in the netlist but not in the power table")):
        if names:
            count = f"{len(names)} instance" + ("s" if len(names) > 1 else "")
            raise TableError(f"{count} {text}: {', '.join(names[:5])}")
    for name, (master, _) in netlist.cells.items():
        number, cell, _ = lines[name]
        if cell != master:
            raise TableError(f"line {number}: {name} is {cell} in the power table and {master} in the netlist")
    return exempt


def check_lines(lines):
    for name, (number, _, power) in lines.items():
        internal, switching, leakage, total = power
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise TableError(f"totals disagree at line {number} ({name}): internal + switching + leakage "
                             f"= {internal + switching + leakage:.6e} W, total_w = {total:.6e} W")


# Tables

def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}%" if total else "-"


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(text) + "\n"


def run(arguments):
    lines = read_instances(arguments.instances)
    check_lines(lines)
    netlist = read_netlist(arguments.netlist)
    exempt = check_instances(lines, netlist)
    drivers, loads = connect(netlist)
    clocks = Clocks(netlist, drivers, loads)
    classes, groups, gate_parent, unit_gates = classify(netlist, clocks)
    units = assign_units(netlist, loads)
    for name in exempt:
        classes[name] = "tap cells" if TAP.match(lines[name][1]) else "filler and decap cells"
        units[name] = "top"

    # Sums by unit, class and clock
    buckets = defaultdict(lambda: [0, [[] for _ in POWERS]])
    for name, (_, _, power) in lines.items():
        source = groups.get(name)
        key = (units[name], classes[name], source[1] if source else "")
        buckets[key][0] += 1
        for index, value in enumerate(power):
            buckets[key][1][index].append(value)
    sums = {key: (count, [math.fsum(values) for values in columns]) for key, (count, columns) in buckets.items()}

    # Totals
    total = math.fsum(power[3] for _, _, power in lines.values())
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    by_unit_class = defaultdict(lambda: [0, 0.0])
    for (unit, kind, _), (count, power) in sums.items():
        for table, key in ((by_class, kind), (by_unit, unit), (by_unit_class, (unit, kind))):
            table[key][0] += count
            table[key][1] += power[3]
    for table, text in ((by_class, "classes"), (by_unit, "units")):
        summed = math.fsum(watts for _, watts in table.values())
        if not math.isclose(summed, total, rel_tol=1e-9, abs_tol=1e-12):
            raise TableError(f"totals disagree: the {text} sum to {summed * 1e3:.6f} mW, "
                             f"the lines to {total * 1e3:.6f} mW")
        if sum(count for count, _ in table.values()) != len(lines):
            raise TableError(f"totals disagree: the {text} do not hold every line")
    if arguments.report:
        with open(arguments.report) as report:
            figure = json.load(report).get("figures", {}).get("power_mw")
        if not isinstance(figure, (int, float)):
            raise TableError(f"{arguments.report}: no figure power_mw")
        if abs(figure - total * 1e3) > 0.005:
            raise TableError(f"totals disagree: the lines sum to {total * 1e3:.3f} mW, "
                             f"{arguments.report} gives power_mw {figure:.3f}")

    # By class
    rows = [[kind, f"{by_class[kind][0]:,}", milliwatts(by_class[kind][1]), share(by_class[kind][1], total)]
            for kind in CLASSES if by_class[kind][0]]
    rows.append(["total", f"{len(lines):,}", milliwatts(total), "100.0%"])
    text = list_table("Power by class", ["class", "cells", "mW", "share"], rows) + "\n"

    # By unit and class
    rows = []
    for unit in sorted(by_unit, key=lambda unit: (-by_unit[unit][1], unit)):
        for kind in CLASSES:
            count, watts = by_unit_class.get((unit, kind), (0, 0.0))
            if count:
                rows.append([unit, kind, f"{count:,}", milliwatts(watts), share(watts, total)])
        count, watts = by_unit[unit]
        rows.append([unit, "all", f"{count:,}", milliwatts(watts), share(watts, total)])
    text += list_table("Power by unit and class", ["unit", "class", "cells", "mW", "share"], rows) + "\n"

    # By clock gate, then the clocks that never stop
    registered = defaultdict(lambda: [0, 0.0])
    below = defaultdict(lambda: [0, 0.0])
    memories = defaultdict(lambda: [0, 0.0])
    for (_, kind, clock), (count, power) in sums.items():
        if kind.startswith("registers"):
            table = registered
        elif kind.startswith("clock tree"):
            table = below
        elif kind in ("work RAMs", "buffer RAMs and twiddle tables"):
            table = memories
        else:
            continue
        table[clock][0] += count
        table[clock][1] += power[3]
    rows = []
    gates = sorted(gate_parent, key=lambda gate: (gate not in unit_gates, gate))
    ports = sorted({clock for clock in list(registered) + list(below) + list(memories) if clock not in gate_parent})
    for clock in gates + ports:
        if clock in gate_parent:
            kind = "unit gate" if clock in unit_gates else "other gate"
            parent = gate_parent[clock][1]
        else:
            kind = "free-running clock"
            parent = "port"
        rows.append([clock, kind, parent, f"{registered[clock][0]:,}", milliwatts(registered[clock][1]),
                     f"{below[clock][0]:,}", milliwatts(below[clock][1]),
                     f"{memories[clock][0]}", milliwatts(memories[clock][1])])
    text += list_table("Power by clock gate", ["gate or clock", "kind", "clocked from", "registers", "registers mW",
                                               "tree cells", "tree mW", "RAMs", "RAMs mW"], rows)

    with open(arguments.rst, "w") as output:
        output.write(f".. Generated by scripts/power_table.py from {arguments.instances} and {arguments.netlist}.\n\n")
        output.write(text)
    with open(arguments.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["unit", "class", "clock", "cells"] + [column.replace("_w", "_mw") for column in POWERS])
        for key in sorted(sums, key=lambda key: (key[0], CLASSES.index(key[1]), key[2])):
            count, power = sums[key]
            writer.writerow(list(key) + [count] + [f"{value * 1e3:.6f}" for value in power])
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Power by cell class, unit and clock gate")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="flat Verilog netlist of the same layout")
    parser.add_argument("--rst", required=True, help="reStructuredText tables to write")
    parser.add_argument("--csv", required=True, help="CSV by unit, class and clock to write")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the total must match")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (OSError, ValueError, TableError) as error:
        print(f"power_table: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
