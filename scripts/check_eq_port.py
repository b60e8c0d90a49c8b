#!/usr/bin/env python3
"""Equalizer port structure on a flat gate-level netlist of ici."""
import argparse
import glob
import os
import re
import sys
from bisect import bisect

TOP = "ici"
WIDTHS = {"eq_valid": 1, "eq_data": 62, "eq_ready": 1}


# Liberty groups

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\n|[(){};:,]|[^\s(){};:,"]+', re.S)


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if not token.startswith("/*") and not token.startswith("\\")]
    root = Group("root", [])
    stack, index = [root], 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("\n", ";"):
            continue
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            continue
        while tokens[index] == "\n":
            index += 1
        if tokens[index] == ":":
            end = index + 1
            while tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attrs.setdefault(token, "".join(tokens[index + 1:end]).strip('"'))
            index = end
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            text = "".join(item for item in tokens[index + 1:end] if item != "\n")
            args = [arg.strip().strip('"') for arg in text.split(",")] if text else []
            index = end + 1
            while tokens[index] == "\n":
                index += 1
            if tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            raise ValueError(f"{path}: cannot read near '{token} {tokens[index]}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


# Boolean functions as truth tables

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\S")


def evaluate(text, values, full):
    tokens = FUNCTION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return full & ~primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in values:
            value = values[token]
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if peek() is not None:
        raise ValueError(text)
    return value


def truth_table(text, names):
    full = (1 << (1 << len(names))) - 1
    values = {}
    for bit, name in enumerate(names):
        values[name] = sum(1 << row for row in range(1 << len(names)) if row >> bit & 1)
    return evaluate(text, values, full), values, full


# Cell rules from Liberty

class Cell:
    def __init__(self, name):
        self.name, self.kind, self.pins, self.data, self.clocks, self.value = name, "other", {}, set(), set(), None


def function_names(text):
    return set(FUNCTION_TOKEN.findall(text)) - set("01!'()*&+|^")


def classify(group, types):
    cell = Cell(group.args[0])
    for pin in group.find("pin") + group.find("bus"):
        width = None
        if pin.kind == "bus":
            bus_type = next((item for item in types if item.args[0] == pin.attrs.get("bus_type")), None)
            if bus_type is None:
                cell.kind = "unreadable"
                return cell
            width = (int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"]))
        for name in pin.args:
            cell.pins[name] = (pin.attrs.get("direction", "").strip('"'), width, pin.attrs)
    inputs = sorted(name for name, (direction, _, _) in cell.pins.items() if direction == "input")
    outputs = [name for name, (direction, _, _) in cell.pins.items() if direction == "output"]
    inouts = [name for name, (direction, _, _) in cell.pins.items() if direction == "inout"]
    flops = group.find("ff")
    if flops:
        state, inverse = (flops[0].args + [None, None])[:2]
        tests = [test for test in group.find("test_cell") if test.find("ff")]
        next_state = (tests[0].find("ff") if tests else flops)[0].attrs.get("next_state", "")
        names = function_names(next_state) & set(inputs)
        cell.kind = "flop"
        cell.data = names if tests or len(names) == 1 else set()
        cell.clocks = function_names(flops[0].attrs.get("clocked_on", ""))
        cell.value = {name: {state: "Q", inverse: "QN"}.get(cell.pins[name][2].get("function", "").strip('"'))
                      for name in outputs}
    elif group.find("latch"):
        cell.kind = "latch"
    elif "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "clock gate"
    elif group.find("memory"):
        cell.kind = "macro"
    elif inouts:
        cell.kind = "other"
    elif not outputs:
        cell.kind = "passive"
    elif len(outputs) == 1 and "function" in (output := cell.pins[outputs[0]][2]) and "three_state" not in output:
        try:
            table, values, full = truth_table(output["function"], inputs)
        except (ValueError, IndexError):
            cell.kind = "unreadable"
            return cell
        if not inputs and table in (0, full):
            cell.kind = "tie"
        elif len(inputs) == 1 and table == values[inputs[0]]:
            cell.kind = "buffer"
        elif len(inputs) == 1 and table == full & ~values[inputs[0]]:
            cell.kind = "inverter"
        elif inputs == ["A0", "A1", "S"] and table == (values["A0"] & ~values["S"]) | (values["A1"] & values["S"]):
            cell.kind = "mux2"
        else:
            cell.kind = "logic"
    else:
        cell.kind = "logic" if all("function" in cell.pins[name][2] for name in outputs) else "macro"
    return cell


def load_cells(paths):
    cells = {}
    for path in paths:
        try:
            root = read_liberty(path)
        except IndexError:
            raise ValueError(f"{path}: ends inside a statement") from None
        for library in root.find("library"):
            for group in library.find("cell"):
                cells.setdefault(group.args[0], classify(group, library.find("type")))
    return cells


# Verilog netlist

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|[A-Za-z_][A-Za-z0-9_$]*|[()\[\]{}.,;:=#]|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


class Netlist:
    def __init__(self, text):
        self.tokens, self.starts = [], []
        for match in VERILOG_TOKEN.finditer(text):
            token = match.group()
            if not token.startswith(("//", "/*", "(*")):
                self.tokens.append(token)
                self.starts.append(match.start())
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.index, self.problems = 0, []
        self.ports, self.widths, self.instances, self.assigns = {}, {}, [], []
        self.modules = []

    def line(self):
        if not self.starts:
            return 0
        return bisect(self.lines, self.starts[min(self.index, len(self.starts) - 1)]) + 1

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:] if SIMPLE_NAME.match(token[1:]) else token
        if not SIMPLE_NAME.match(token):
            raise SyntaxError(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise SyntaxError(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def parse(self):
        while self.peek() is not None:
            start = self.line()
            try:
                self.take("module")
                name = self.name()
                self.modules.append(name)
                if name == TOP:
                    self.module()
                else:
                    while self.take() != "endmodule":
                        pass
            except SyntaxError as error:
                self.problems.append(f"line {self.line()}: {error} (module from line {start})")
                return
        if TOP not in self.modules:
            self.problems.append(f"no module {TOP}")
        for name in self.modules:
            if name != TOP:
                self.problems.append(f"module {name} besides {TOP}, so the netlist is not flat")

    def module(self):
        self.take("(")
        kind = width = None
        while self.peek() != ")":
            if self.peek() in ("input", "output", "inout"):
                kind = self.take()
                if self.peek() == "wire":
                    self.take()
                width = self.range()
            name = self.name()
            if kind:
                self.widths[name], self.ports[name] = width, kind
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                raise SyntaxError("no endmodule")
            start = self.index
            try:
                self.statement()
            except SyntaxError as error:
                self.problems.append(f"line {self.line()}: unparsed statement ({error})")
                self.index = start
                while self.peek() not in (";", "endmodule", None):
                    self.take()
                if self.peek() == ";":
                    self.take()
        self.take("endmodule")

    def declare(self):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        width = self.range()
        while True:
            name = self.name()
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def statement(self):
        token = self.peek()
        if token in ("input", "output", "inout", "wire"):
            self.declare()
        elif token == "assign":
            self.take()
            while True:
                line, left = self.line(), self.expression()
                self.take("=")
                self.assigns.append((line, left, self.expression()))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        else:
            cell, line = self.name(), self.line()
            while True:
                name = self.name()
                self.take("(")
                connections = []
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    connections.append((pin, self.expression() if self.peek() != ")" else []))
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.instances.append((cell, name, connections, line))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                if self.peek().isdigit():
                    count = self.number()
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression()
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            size, _, value = token.partition("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "").lower()
            if not size or any(digit in "xz?" for digit in digits):
                raise SyntaxError(f"constant '{token}' is not a sized 0/1 value")
            number = int(digits, base)
            return [("'" + str(number >> bit & 1), None) for bit in reversed(range(int(size)))]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            if self.widths.get(name) is None:
                raise SyntaxError(f"'{name}' is not a declared vector")
            return [(name, bit) for bit in span(high, low)]
        width = self.widths.get(name)
        return [(name, None)] if width is None else [(name, bit) for bit in span(*width)]


def span(high, low):
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


def label(node):
    return node[0] if node[1] is None else f"{node[0]}[{node[1]}]"


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.problems, self.parent = [], {}
        for line, left, right in netlist.assigns:
            if len(left) != len(right):
                self.problems.append(f"line {line}: assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                if self.root(one) != self.root(other):
                    self.parent[self.root(one)] = self.root(other)
        self.drivers, self.loads, self.by_name = {}, {}, {}
        for name, direction in netlist.ports.items():
            width = netlist.widths[name]
            for bit in [None] if width is None else span(*width):
                node = self.root((name, bit))
                if direction in ("input", "inout"):
                    self.drivers.setdefault(node, []).append(("port", label((name, bit))))
                if direction in ("output", "inout"):
                    self.loads.setdefault(node, []).append(("port", label((name, bit))))
        for cell_name, name, connections, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None or cell.kind == "unreadable":
                self.problems.append(f"line {line}: no rule for cell type {cell_name} ({name})")
                continue
            if name in self.by_name:
                self.problems.append(f"line {line}: second instance named {name}")
                continue
            pins, directions = {}, {}
            for pin, bits in connections:
                if pin not in cell.pins:
                    self.problems.append(f"line {line}: {cell_name} {name} has no pin {pin}")
                    continue
                direction, width = cell.pins[pin][:2]
                if bits and len(bits) != (1 if width is None else abs(width[0] - width[1]) + 1):
                    self.problems.append(f"line {line}: {name} pin {pin} gets {len(bits)} bits")
                    continue
                names = [pin] if width is None else [f"{pin}[{bit}]" for bit in span(*width)]
                for pin_label, bit in zip(names, bits):
                    node = self.root(bit)
                    pins[pin_label], directions[pin_label] = node, direction
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(node, []).append((name, pin_label))
                    if direction in ("input", "inout"):
                        self.loads.setdefault(node, []).append((name, pin_label))
            self.by_name[name] = (cell, pins, directions)
        for node in list(self.drivers) + list(self.loads):
            if node[0].startswith("'"):
                self.drivers[node] = [("constant", node[0][1:])]

    def root(self, node):
        while node in self.parent:
            node = self.parent[node]
        return node

    def cell(self, name):
        return self.by_name[name][0]

    def pin(self, name, pin):
        return self.by_name[name][1].get(pin)

    def nodes(self, name, direction):
        _, pins, directions = self.by_name[name]
        return [node for pin, node in pins.items() if directions[pin] == direction]

    def driver(self, node):
        drivers = self.drivers.get(node, [])
        if len(drivers) != 1:
            return (None, None), f"net {label(node)} has {len(drivers)} drivers"
        return drivers[0], None


# Rules

def select_source(design, node, cache):
    if node is None:
        return "nothing", ["an unconnected select"]
    if node in cache:
        return cache[node]
    start, seen = node, set()
    while node not in seen:
        seen.add(node)
        (name, pin), problem = design.driver(node)
        if problem or name in ("port", "constant"):
            break
        cell = design.cell(name)
        if cell.kind == "flop" and cell.value.get(pin) == "Q":
            cache[start] = (f"flop {name}", [])
            return cache[start]
        if cell.kind != "buffer" or not design.nodes(name, "input"):
            break
        node = design.nodes(name, "input")[0]

    # Whole fan-in cone
    flops, gates, problems, seen, stack = set(), set(), [], set(), [start]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        driver, problem = design.driver(node)
        if problem:
            problems.append(problem)
            continue
        name, pin = driver
        if name == "port":
            problems.append(f"primary input {pin}")
            continue
        if name == "constant":
            continue
        cell = design.cell(name)
        if cell.kind == "flop":
            flops.add(name)
        elif cell.kind in ("buffer", "inverter", "logic", "mux2", "tie"):
            gates.add(name)
            stack += design.nodes(name, "input")
            floating = [pin for pin, (direction, _, _) in cell.pins.items()
                        if direction == "input" and design.pin(name, pin) is None]
            problems += [f"{cell.name} {name} with pin {pin} unconnected" for pin in floating]
        else:
            problems.append(f"{cell.kind} {cell.name} {name} pin {pin}")
    names = sorted(flops)[:3] + ([f"{len(flops) - 3} more"] if len(flops) > 3 else [])
    cache[start] = (f"logic of {len(gates)} cells on flops {', '.join(names) or 'none'}", problems)
    return cache[start]


def clock_source(design, name, cell):
    node = design.pin(name, sorted(cell.clocks)[0]) if cell.clocks else None
    seen = set()
    while node is not None and node not in seen:
        seen.add(node)
        driver, problem = design.driver(node)
        if problem or driver[0] in ("port", "constant"):
            return None
        source = design.cell(driver[0])
        if source.kind == "clock gate":
            return driver[0]
        if source.kind not in ("buffer", "inverter") or not design.nodes(driver[0], "input"):
            return None
        node = design.nodes(driver[0], "input")[0]
    return None


def check_input(design, port, cache):
    start = design.root(port)
    problems, ends = [], []
    if not design.loads.get(start):
        return [f"{label(port)}: unconnected"], ends
    stack, seen = [(start, None, ())], set()
    while stack:
        node, mux, path = stack.pop()
        if (node, mux) in seen:
            continue
        seen.add((node, mux))
        via = f" (via {' > '.join(path)})" if path else ""
        drivers = design.drivers.get(node, [])
        if len(drivers) != 1:
            problems.append(f"{label(port)}: net {label(node)} has {len(drivers)} drivers{via}")
            continue
        if not design.loads.get(node):
            problems.append(f"{label(port)}: net {label(node)} ends without a load{via}")
        for name, pin in design.loads.get(node, []):
            if name == "port":
                problems.append(f"{label(port)}: reaches output port {pin}{via}")
                continue
            cell = design.cell(name)
            if cell.kind == "passive":
                continue
            outputs = design.nodes(name, "output")
            if cell.kind == "buffer":
                stack += [(output, mux, path + (name,)) for output in outputs]
            elif cell.kind == "mux2" and pin in ("A0", "A1") and mux:
                problems.append(f"{label(port)}: second mux {cell.name} {name} pin {pin}{via}")
            elif cell.kind == "mux2" and pin in ("A0", "A1"):
                source, select_problems = select_source(design, design.pin(name, "S"), cache)
                problems += [f"{label(port)}: select of {name} from {item}" for item in select_problems]
                stack += [(output, (f"{cell.name} {name}", source), path + (name,)) for output in outputs]
            elif cell.kind == "flop" and pin in cell.data:
                ends.append((name, mux, None if mux else clock_source(design, name, cell)))
            else:
                problems.append(f"{label(port)}: {cell.name} {name} pin {pin}{via}")
    if not ends and not problems:
        problems.append(f"{label(port)}: reaches no flop")
    return problems, ends


def check_ready(design, port):
    node, chain = design.root(port), []
    while len(chain) < 1000:
        driver, problem = design.driver(node)
        via = f" (via {' > '.join(reversed(chain))})" if chain else ""
        if problem:
            return [f"{label(port)}: {problem}{via}"], None
        name, pin = driver
        if name in ("port", "constant"):
            return [f"{label(port)}: driven by {name} {pin}{via}"], None
        cell = design.cell(name)
        if cell.kind == "flop" and cell.value.get(pin) == "Q":
            return [], f"flop {name} pin {pin}" + (f" via {' > '.join(reversed(chain))}" if chain else "")
        if cell.kind == "buffer" and design.nodes(name, "input"):
            chain.append(name)
            node = design.nodes(name, "input")[0]
            continue
        return [f"{label(port)}: driven by {cell.name} {name} pin {pin}{via}"], None
    return [f"{label(port)}: buffer loop"], None


def describe(ends):
    parts = []
    for name, mux, gate in ends:
        if mux:
            parts.append(f"{name} via {mux[0]} (select {mux[1]})")
        else:
            parts.append(f"{name} direct" + (f" (clock gate {gate})" if gate else ""))
    return ", ".join(parts)


def default_liberty(netlist):
    if not os.environ.get("PDK_ROOT"):
        raise ValueError("PDK_ROOT is not set and no --liberty was given")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for cell in sorted({cell for cell, _, _, _ in netlist.instances if cell.startswith("RM_IHPSG13_")}):
        paths += glob.glob(os.path.join(kit, "sg13g2_sram", "lib", f"{cell}_typ_1p20V_25C.lib"))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", action="extend", default=[])
    arguments = parser.parse_args()
    problems = []

    # Netlist and cell rules
    netlist = Netlist(open(arguments.netlist).read())
    netlist.parse()
    problems += netlist.problems
    paths = arguments.liberty or default_liberty(netlist)
    for path in paths:
        print(f"check eq-port: liberty {path}")
    cells = load_cells(paths)
    if not cells:
        problems.append("no cells read from Liberty")
    design = Design(netlist, cells)
    problems += design.problems
    if not netlist.instances:
        problems.append("empty netlist")

    # Port declarations
    for name, width in WIDTHS.items():
        direction = "output" if name == "eq_ready" else "input"
        declared = netlist.widths.get(name)
        size = 1 if declared is None else abs(declared[0] - declared[1]) + 1
        if netlist.ports.get(name) != direction or size != width:
            problems.append(f"port {name} is not a {width}-bit {direction}")

    # Stream inputs
    cache = {}
    bits = [("eq_valid", None)] + [("eq_data", bit) for bit in range(62)]
    for port in bits:
        if netlist.ports.get(port[0]) != "input" or (port[1] is None) != (netlist.widths.get(port[0]) is None):
            continue
        found, ends = check_input(design, port, cache)
        print(f"{label(port)}: {'FAIL' if found else 'ok'}, {describe(ends) if ends else 'no flop reached'}")
        problems += found

    # Ready output
    if netlist.ports.get("eq_ready") == "output":
        found, source = check_ready(design, ("eq_ready", None))
        print(f"eq_ready: {'FAIL' if found else 'ok'}" + (f", from {source}" if source else ""))
        problems += found

    for problem in problems:
        print(f"  problem: {problem}")
    if problems:
        print(f"check eq-port: FAIL ({len(problems)} problems)")
        return 1
    print("check eq-port: PASS")
    return 0


if __name__ == "__main__":
    # A crash or an unreadable file must end as a failure, not a traceback alone
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check eq-port: {type(error).__name__}: {error}")
        print("check eq-port: FAIL (1 problems)")
        sys.exit(1)
