#!/usr/bin/env python3
"""Hand-off views of every revision, each against its abstract, and each against the base's pins,
order and outline, or, for a revision with an outline of its own, its ports."""

import argparse
import os
import re
import struct
import sys
from decimal import Decimal

# Case analysis that defines each mode
MODE_CASES = {
    "func": {"scan_en": "0", "scan_mode": "0"},
    "shift": {"scan_en": "1", "scan_mode": "1"},
}
# The scan outputs are gated by scan_en, which the functional mode holds at 0, so they get no
# output delay there.
UNTIMED_OUTPUTS = {"func": ["scan_out[*]"]}

SDC_COMMANDS = {
    "current_design", "set_units", "set_hierarchy_separator",
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock", "set_clock_sense",
    "set_sense", "set_clock_gating_check", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_max_time_borrow",
    "set_data_check", "group_path", "set_disable_timing", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_timing_derate", "set_driving_cell", "set_drive", "set_input_transition",
    "set_load", "set_fanout_load", "set_max_transition", "set_max_capacitance",
    "set_min_capacitance", "set_max_fanout", "set_max_area", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_resistance",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "list", "all_inputs", "all_outputs", "all_clocks",
    "all_registers",
}
FILE_SUFFIX = re.compile(r"\.(tcl|sdc|lib|db|lef|def|odb|v|sv|spef|gz|txt)$")
COMMENT_PATH = re.compile(r"(?:^|[\s\"'=(,:])(?:/|~/|\.\./)[\w.~-]")

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "inout"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
SIDES = ("south", "east", "north", "west")


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path}: empty")
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except UnicodeDecodeError as error:
        raise CheckError(f"{path}: not text ({error.reason} at byte {error.start})")


def bit_name(base, index):
    return f"{base}[{index}]"


# LEF abstract

class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.tokens.append((token, number))
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CheckError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        if self.next() != name:
            self.fail(f"END without {name}")

    def read(self):
        lef = {"busbit": "[]", "macros": {}}
        while self.peek() is not None:
            keyword = self.next()
            if keyword in ("VERSION", "NAMESCASESENSITIVE"):
                self.statement()
            elif keyword == "BUSBITCHARS":
                words = self.statement()
                if len(words) != 1 or len(words[0].strip('"')) != 2:
                    self.fail("BUSBITCHARS needs two characters")
                lef["busbit"] = words[0].strip('"')
            elif keyword == "DIVIDERCHAR":
                self.statement()
            elif keyword == "UNITS":
                while self.peek() != "END":
                    self.statement()
                self.next()
                self.expect_end("UNITS")
            elif keyword == "MACRO":
                name = self.next()
                lef["macros"][name] = self.macro(name)
            elif keyword == "END" and self.peek() == "LIBRARY":
                self.next()
            else:
                self.fail(f"unknown statement {keyword}")
        return lef

    def macro(self, name):
        macro = {"size": None, "pins": {}}
        while True:
            keyword = self.next()
            if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                self.statement()
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE needs width BY height")
                macro["size"] = (self.number(words[0]), self.number(words[2]))
            elif keyword == "PIN":
                pin_name = self.next()
                if pin_name in macro["pins"]:
                    self.fail(f"pin {pin_name} twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                self.geometry()
            elif keyword == "END":
                self.expect_end(name)
                return macro
            else:
                self.fail(f"unknown statement {keyword} in MACRO {name}")

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            keyword = self.next()
            if keyword == "DIRECTION":
                words = self.statement()
                if not words or words[0] not in LEF_DIRECTIONS:
                    self.fail(f"pin {name}: unknown direction {' '.join(words)}")
                pin["direction"] = LEF_DIRECTIONS[words[0]]
            elif keyword == "USE":
                words = self.statement()
                if len(words) != 1:
                    self.fail(f"pin {name}: USE needs one word")
                pin["use"] = words[0]
            elif keyword.startswith("ANTENNA") or keyword in (
                    "SHAPE", "MUSTJOIN", "TAPERRULE", "PROPERTY", "NETEXPR",
                    "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                self.statement()
            elif keyword == "PORT":
                pin["shapes"].extend(self.geometry())
            elif keyword == "END":
                self.expect_end(name)
                if pin["direction"] is None:
                    self.fail(f"pin {name} has no direction")
                pin["shapes"].sort()
                return pin
            else:
                self.fail(f"unknown statement {keyword} in PIN {name}")

    def geometry(self):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = words[0]
            elif keyword in ("RECT", "POLYGON"):
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None:
                    self.fail(f"{keyword} before any LAYER")
                if keyword == "RECT" and len(words) != 4 or keyword == "POLYGON" and (len(words) < 6 or len(words) % 2):
                    self.fail(f"{keyword} with {len(words)} numbers")
                shapes.append((layer, keyword, tuple(self.number(word) for word in words)))
            elif keyword in ("WIDTH", "CLASS", "VIA", "DESIGNRULEWIDTH", "SPACING"):
                continue
            else:
                self.fail(f"unknown geometry statement {keyword}")

    def number(self, word):
        try:
            return Decimal(word).normalize()
        except ArithmeticError:
            self.fail(f"{word} is not a number")


def read_lef(path, top):
    lef = LefReader(path).read()
    if top not in lef["macros"]:
        raise CheckError(f"{path}: no MACRO {top}")
    macro = lef["macros"][top]
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {top} has no SIZE")
    opening, closing = lef["busbit"]
    bit = re.compile(rf"^(.*){re.escape(opening)}(\d+){re.escape(closing)}$")
    pins = {}
    for name, pin in macro["pins"].items():
        match = bit.match(name)
        pins[bit_name(match.group(1), match.group(2)) if match else name] = pin
    macro["pins"] = pins
    macro["ports"] = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    macro["supplies"] = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    return macro


# Pin order

def read_pin_order(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 5 or fields[0] not in SIDES:
                raise ValueError
            rows.append((fields[0], fields[1], fields[2], Decimal(fields[3]), Decimal(fields[4])))
        except (ValueError, ArithmeticError):
            raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
    if not rows:
        raise CheckError(f"{path}: no pins")
    return rows


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[A-Za-z0-9_.+\-\[\]!$\'&|^~*/<>=@#%]+')


class LibertyReader:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"\\\r?\n", " ", text)
        self.tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                raise CheckError(f"{path} line {line}: cannot read '{text[position:position + 20]}'")
            token = match.group(0)
            if not token.isspace():
                self.tokens.append((token, line))
            line += token.count("\n")
            position = match.end()
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CheckError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def read(self):
        groups = []
        while self.peek() is not None:
            item = self.item()
            if item["kind"] != "group":
                self.fail("attribute outside any group")
            groups.append(item)
        if len(groups) != 1 or groups[0]["name"] != "library":
            self.fail("the file must hold exactly one library group")
        return groups[0]

    def item(self):
        name = self.next()
        if not re.match(r"^[A-Za-z_][\w.]*$", name):
            self.fail(f"'{name}' is no attribute or group name")
        token = self.next()
        if token == ":":
            value = self.next()
            if value in "(){}:;,":
                self.fail(f"attribute {name} has no value")
            if self.next() != ";":
                self.fail(f"attribute {name} does not end with ';'")
            return {"kind": "simple", "name": name, "value": value.strip('"')}
        if token != "(":
            self.fail(f"'{token}' after {name}")
        arguments = []
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token in "(){}:;":
                self.fail(f"'{token}' in the arguments of {name}")
            arguments.append(token.strip('"'))
        token = self.next()
        if token == ";":
            return {"kind": "complex", "name": name, "arguments": arguments}
        if token != "{":
            self.fail(f"'{token}' after {name}(...)")
        body = []
        while self.peek() != "}":
            if self.peek() is None:
                self.fail(f"group {name} is not closed")
            body.append(self.item())
        self.next()
        return {"kind": "group", "name": name, "arguments": arguments, "body": body}


def simple(group, name):
    for item in group["body"]:
        if item["kind"] == "simple" and item["name"] == name:
            return item["value"]
    return None


def groups(group, name):
    return [item for item in group["body"] if item["kind"] == "group" and item["name"] == name]


def read_liberty(path, top):
    library = LibertyReader(path).read()
    style = simple(library, "bus_naming_style") or "%s[%d]"
    if style.count("%s") != 1 or style.count("%d") != 1:
        raise CheckError(f"{path}: cannot read bus_naming_style {style}")
    types = {}
    for bus_type in groups(library, "type"):
        try:
            low, high = sorted((int(simple(bus_type, "bit_from")), int(simple(bus_type, "bit_to"))))
        except (TypeError, ValueError):
            raise CheckError(f"{path}: type {bus_type['arguments']} has no bit range")
        types[bus_type["arguments"][0]] = (low, high)
    cells = [cell for cell in groups(library, "cell") if cell["arguments"] == [top]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    ports = {}
    supplies = {}

    def add(name, direction):
        if direction is None:
            raise CheckError(f"{path}: pin {name} has no direction")
        if name in ports:
            raise CheckError(f"{path}: pin {name} twice")
        ports[name] = direction

    for item in cell["body"]:
        if item["kind"] != "group":
            continue
        if item["name"] == "pin":
            for name in item["arguments"]:
                add(name, simple(item, "direction"))
        elif item["name"] == "bus":
            bus = item["arguments"][0]
            bus_type = simple(item, "bus_type")
            if bus_type not in types:
                raise CheckError(f"{path}: bus {bus} has no known bus_type")
            low, high = types[bus_type]
            direction = {index: simple(item, "direction") for index in range(low, high + 1)}
            for member in groups(item, "pin"):
                for name in member["arguments"]:
                    match = re.match(rf"^(?:{re.escape(bus)})?\[?(\d+)(?::(\d+))?\]?$", name)
                    if not match:
                        raise CheckError(f"{path}: bus {bus} holds pin {name}")
                    first = int(match.group(1))
                    last = int(match.group(2)) if match.group(2) else first
                    for index in range(min(first, last), max(first, last) + 1):
                        if index not in direction:
                            raise CheckError(f"{path}: bus {bus} has no bit {index}")
                        direction[index] = simple(member, "direction") or direction[index]
            for index, value in direction.items():
                add(style.replace("%s", bus, 1).replace("%d", str(index), 1), value)
        elif item["name"] == "bundle":
            raise CheckError(f"{path}: bundle {item['arguments']} is not read")
        elif item["name"] == "pg_pin":
            supplies[item["arguments"][0]] = simple(item, "pg_type")
    return {"library": library["arguments"][0] if library["arguments"] else "", "ports": ports, "supplies": supplies}


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*"
                           r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


def read_netlist(path, top):
    text = read_text(path)
    tokens = [token for token in VERILOG_TOKEN.findall(text)
              if not token.isspace() and not token.startswith(("//", "/*"))]
    position = 0
    modules = {}

    def fail(message):
        raise CheckError(f"{path}: {message}")

    def statement():
        nonlocal position
        start = position
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return tokens[start:position - 1]
        fail("statement without ';' at the end of the file")

    while position < len(tokens):
        if tokens[position] != "module":
            fail(f"'{tokens[position]}' outside any module")
        position += 1
        name = tokens[position].lstrip("\\")
        header = statement()
        ports = {}
        instances = {}
        while True:
            if position >= len(tokens):
                fail(f"module {name} has no endmodule")
            if tokens[position] == "endmodule":
                position += 1
                break
            words = statement()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                names = words[1:]
                width = None
                if names and names[0] == "[":
                    try:
                        close = names.index("]")
                        msb, lsb = int(names[1]), int(names[3])
                    except (ValueError, IndexError):
                        fail(f"cannot read the range of {' '.join(words)}")
                    width = (min(msb, lsb), max(msb, lsb))
                    names = names[close + 1:]
                for port in [word.lstrip("\\") for word in names if word != ","]:
                    if width:
                        for index in range(width[0], width[1] + 1):
                            ports[bit_name(port, index)] = words[0]
                    else:
                        ports[port] = words[0]
            elif words[0] in ("wire", "assign", "supply0", "supply1", "tri"):
                continue
            elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
                pins = {words[index + 1] for index in range(2, len(words) - 1) if words[index] == "."}
                instances[words[1].lstrip("\\")] = pins
            else:
                fail(f"cannot read '{' '.join(words[:6])}' in module {name}")
        modules[name] = {"header": header, "ports": ports, "instances": instances}
    if top not in modules:
        fail(f"no module {top}")
    return modules[top]


# SPEF header and ports

def read_spef(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path}: missing or empty")
    names = {}
    ports = {}
    design = None
    bus = "[]"
    section = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if number == 1 and not line.startswith("*SPEF"):
                raise CheckError(f"{path}: no *SPEF header")
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*D_NET":
                break
            if keyword == "*DESIGN":
                design = line.split(None, 1)[1].strip('"')
            elif keyword == "*BUS_DELIMITER":
                bus = "".join(fields[1:])
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif keyword in ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                             "*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                section = None
            elif section == "*NAME_MAP" and re.match(r"^\*\d+$", keyword) and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in SPEF_DIRECTIONS:
                name = names.get(keyword, keyword).replace("\\", "")
                if len(bus) == 2 and bus != "[]":
                    name = re.sub(rf"{re.escape(bus[0])}(\d+){re.escape(bus[1])}$", r"[\1]", name)
                ports[name] = SPEF_DIRECTIONS[fields[1]]
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                continue
            else:
                raise CheckError(f"{path} line {number}: cannot read '{line[:60]}'")
    if design != top:
        raise CheckError(f"{path}: *DESIGN is {design}, not {top}")
    if not ports:
        raise CheckError(f"{path}: no *PORTS")
    return ports


# GDS structures

def read_gds_top(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path}: missing or empty")
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    defined = set()
    referenced = set()
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise CheckError(f"{path}: record of {length} bytes at {position}")
        if position == 0 and record != 0x00:
            raise CheckError(f"{path}: no GDS header")
        if record in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            (defined if record == 0x06 else referenced).add(name)
        position += length
        if record == 0x04:
            ended = True
            break
    if not ended:
        raise CheckError(f"{path}: no ENDLIB record")
    if top not in defined:
        raise CheckError(f"{path}: no structure {top}")
    if top in referenced:
        raise CheckError(f"{path}: {top} is placed inside another structure")
    return sorted(defined - referenced)


# SDC, read as Tcl words

class SdcReader:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.position = 0
        self.comments = []
        self.faults = []

    def line(self):
        return self.text.count("\n", 0, self.position) + 1

    def fail(self, message):
        raise CheckError(f"{self.path} line {self.line()}: {message}")

    def script(self, closing=None):
        commands = []
        text = self.text
        while True:
            while self.position < len(text) and (text[self.position] in " \t\r\n;"
                                                 or text.startswith("\\\n", self.position)):
                self.position += 2 if text[self.position] == "\\" else 1
            if self.position >= len(text):
                if closing:
                    self.fail(f"no closing '{closing}'")
                return commands
            if closing and text[self.position] == closing:
                self.position += 1
                return commands
            if text[self.position] == "#":
                start = self.position
                while self.position < len(text) and text[self.position] != "\n":
                    self.position += 2 if text.startswith("\\\n", self.position) else 1
                self.comments.append((self.text.count("\n", 0, start) + 1, text[start:self.position]))
                continue
            line = self.line()
            words = []
            while self.position < len(text):
                character = text[self.position]
                if text.startswith("\\\n", self.position) or character in " \t\r":
                    self.position += 2 if character == "\\" else 1
                    continue
                if character in "\n;" or (closing and character == closing):
                    break
                words.append(self.word(closing))
            commands.append((line, words))

    def word(self, closing):
        text = self.text
        if text[self.position] == "{":
            depth = 0
            start = self.position
            while self.position < len(text):
                character = text[self.position]
                if character == "\\":
                    self.position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(character, 0)
                self.position += 1
                if depth == 0:
                    return {"braced": True, "text": text[start + 1:self.position - 1], "commands": []}
            self.fail("no closing '}'")
        quoted = text[self.position] == '"'
        if quoted:
            self.position += 1
        parts = []
        commands = []
        while self.position < len(text):
            character = text[self.position]
            if quoted and character == '"':
                self.position += 1
                break
            if not quoted and (character in " \t\r\n;" or (closing and character == closing)
                               or text.startswith("\\\n", self.position)):
                break
            if character == "[":
                self.position += 1
                nested = self.script("]")
                if len(nested) != 1:
                    self.fail("a bracket must hold one command")
                commands.append(nested[0])
            elif character == "$":
                self.faults.append(f"{self.path} line {self.line()}: variable substitution")
                parts.append(character)
                self.position += 1
            elif character == "\\":
                parts.append(text[self.position + 1:self.position + 2])
                self.position += 2
            else:
                parts.append(character)
                self.position += 1
        else:
            if quoted:
                self.fail("no closing '\"'")
        joined = "".join(parts)
        if commands and joined.strip():
            self.fail("text joined to a command substitution")
        return {"braced": False, "text": joined, "commands": commands}


def glob_match(pattern, names):
    wildcards = {"*": ".*", "?": "."}
    expression = re.compile("^" + "".join(wildcards.get(c, re.escape(c)) for c in pattern) + "$")
    return [name for name in names if expression.match(name)]


def check_sdc(path, top, mode, lef, netlist, faults):
    reader = SdcReader(path)
    commands = reader.script()
    inputs = {name for name, direction in lef["ports"].items() if direction in ("input", "inout")}
    outputs = {name for name, direction in lef["ports"].items() if direction in ("output", "inout")}
    clocks = {}
    clock_ports = set()
    driven = set()
    loaded = set()
    cases = {}
    delays = {"set_input_delay": {}, "set_output_delay": {}}

    faults.extend(reader.faults)
    for line, comment in reader.comments:
        if COMMENT_PATH.search(comment):
            faults.append(f"{path} line {line}: a comment names a path: {comment.strip()[:80]}")

    def texts(words):
        return [word["text"] for word in words if not word["commands"]]

    def resolve(word, line):
        # Ports that an argument names, through queries and lists
        found = set()
        for _, (query, *arguments) in word["commands"]:
            if query["text"] == "list":
                for argument in arguments:
                    found |= resolve(argument, line)
            elif query["text"] == "get_ports":
                for pattern in texts(arguments):
                    for text in pattern.split():
                        if text.startswith("-"):
                            continue
                        matched = glob_match(text, lef["ports"])
                        if not matched:
                            faults.append(f"{path} line {line}: get_ports {text} matches no port")
                        found |= set(matched)
            elif query["text"] == "all_inputs":
                found |= inputs - (clock_ports if "-no_clocks" in texts(arguments) else set())
            elif query["text"] == "all_outputs":
                found |= outputs
        return found

    def visit(words, line):
        name = words[0]["text"] if words and not words[0]["commands"] else None
        if name is None:
            faults.append(f"{path} line {line}: a command without a name")
            return
        if name not in SDC_COMMANDS and name not in SDC_QUERIES:
            faults.append(f"{path} line {line}: {name} is not an SDC command")
        for word in words[1:]:
            if not word["commands"]:
                text = word["text"]
                for item in text.split():
                    if item.startswith(("/", "~", "./", "../")) or "/../" in item or FILE_SUFFIX.search(item):
                        faults.append(f"{path} line {line}: {item} is a path")
            for nested_line, nested in word["commands"]:
                query = nested[0]["text"] if nested and not nested[0]["commands"] else None
                if query not in SDC_QUERIES:
                    faults.append(f"{path} line {line}: [{query} ...] is not an object query")
                    continue
                if query == "get_clocks":
                    for pattern in texts(nested[1:]):
                        for clock in pattern.split():
                            if not glob_match(clock, clocks):
                                faults.append(f"{path} line {line}: clock {clock} is not created before")
                if query == "get_pins":
                    for pattern in texts(nested[1:]):
                        for pin in pattern.split():
                            if pin.startswith("-"):
                                continue
                            instance, _, port = pin.rpartition("/")
                            if instance not in netlist["instances"] or port not in netlist["instances"][instance]:
                                faults.append(f"{path} line {line}: pin {pin} is not in the netlist")
                visit(nested, line)

    for line, words in commands:
        visit(words, line)
        if not words or words[0]["commands"]:
            continue
        name = words[0]["text"]
        flags = set(texts(words[1:]))
        target = resolve(words[-1], line) if len(words) > 1 else set()
        if name == "current_design" and texts(words[1:]) != [top]:
            faults.append(f"{path} line {line}: the design is not {top}")
        if name == "create_clock":
            arguments = texts(words[1:])
            clock = arguments[arguments.index("-name") + 1] if "-name" in arguments else None
            if "-period" not in arguments or clock is None:
                faults.append(f"{path} line {line}: create_clock needs -name and -period")
            clocks[clock] = target
            clock_ports |= target
        elif name in ("set_driving_cell", "set_drive", "set_input_transition"):
            driven |= target
        elif name == "set_load":
            loaded |= target
        elif name == "set_case_analysis":
            value = texts(words[1:2])
            for port in target:
                cases[port] = value[0] if value else None
        elif name in delays:
            sides = {flag[1:] for flag in flags if flag in ("-min", "-max")} or {"min", "max"}
            for port in target:
                delays[name].setdefault(port, set()).update(sides)

    if not clocks:
        faults.append(f"{path}: no clock")
    for port in sorted(inputs - driven):
        faults.append(f"{path}: input {port} has no driver")
    for port in sorted(outputs - loaded):
        faults.append(f"{path}: output {port} has no load")
    for port in sorted(inputs - clock_ports - set(cases)):
        if delays["set_input_delay"].get(port) != {"min", "max"}:
            faults.append(f"{path}: input {port} lacks a min or max input delay")
    untimed = {port for pattern in UNTIMED_OUTPUTS.get(mode, []) for port in glob_match(pattern, outputs)}
    for port in sorted(outputs - untimed):
        if delays["set_output_delay"].get(port) != {"min", "max"}:
            faults.append(f"{path}: output {port} lacks a min or max output delay")
    if mode not in MODE_CASES:
        faults.append(f"{path}: no case analysis is known for mode {mode}")
    for port, value in MODE_CASES.get(mode, {}).items():
        if cases.get(port) != value:
            faults.append(f"{path}: {port} is not held at {value} in mode {mode}")
    return len(commands), sorted(clocks)


# Comparisons

def compare_ports(where, expected, found, faults):
    for port in sorted(set(expected) - set(found)):
        faults.append(f"{where}: port {port} is missing")
    for port in sorted(set(found) - set(expected)):
        faults.append(f"{where}: port {port} is not in the LEF")
    for port in sorted(set(expected) & set(found)):
        if expected[port] != found[port]:
            faults.append(f"{where}: port {port} is {found[port]}, the LEF says {expected[port]}")


def check_folder(folder, top, corners, modes, faults):
    def attempt(reader, *arguments):
        try:
            return reader(*arguments)
        except CheckError as error:
            faults.append(str(error))
            return None

    def view(suffix):
        return os.path.join(folder, top + suffix)

    lef = attempt(read_lef, view(".lef"), top)
    pin_order = attempt(read_pin_order, view("_pins.txt"))
    netlist = attempt(read_netlist, view(".v"), top)
    gds_tops = attempt(read_gds_top, view(".gds"), top)
    libraries = {corner: attempt(read_liberty, view(f"_{corner}.lib"), top) for corner in corners}
    parasitics = {corner: attempt(read_spef, view(f"_{corner}.spef"), top) for corner in corners}
    if lef is None:
        for mode in modes:
            attempt(read_text, view(f"_{mode}.sdc"))
        return None, pin_order

    print(f"check handoff: {view('.lef')}: {len(lef['ports'])} signal pins, {len(lef['supplies'])} supply pins, "
          f"outline {lef['size'][0]} x {lef['size'][1]} um")
    if gds_tops is not None:
        print(f"check handoff: {view('.gds')}: top structure {', '.join(gds_tops)}")

    if pin_order is not None:
        listed = {}
        for side, port, layer, x, y in pin_order:
            listed.setdefault(port, []).append((layer, x, y))
        for port in sorted(set(lef["ports"]) - set(listed)):
            faults.append(f"{view('_pins.txt')}: port {port} is missing")
        for port in sorted(set(listed) - set(lef["ports"])):
            faults.append(f"{view('_pins.txt')}: port {port} is not in the LEF")
        for port, places in sorted(listed.items()):
            shapes = lef["pins"].get(port, {"shapes": []})["shapes"]
            for layer, x, y in places:
                centred = [shape for shape in shapes if shape[0] == layer and shape[1] == "RECT"
                           and abs((shape[2][0] + shape[2][2]) / 2 - x) <= Decimal("0.001")
                           and abs((shape[2][1] + shape[2][3]) / 2 - y) <= Decimal("0.001")]
                if port in lef["pins"] and not centred:
                    faults.append(f"{view('_pins.txt')}: {port} at {x} {y} on {layer} has no LEF shape there")
        print(f"check handoff: {view('_pins.txt')}: {len(pin_order)} pin shapes")

    if netlist is not None:
        compare_ports(view(".v"), lef["ports"], netlist["ports"], faults)
        print(f"check handoff: {view('.v')}: {len(netlist['ports'])} ports, {len(netlist['instances'])} instances")

    for corner, library in libraries.items():
        if library is None:
            continue
        compare_ports(view(f"_{corner}.lib"), lef["ports"], library["ports"], faults)
        for supply, use in lef["supplies"].items():
            wanted = "primary_power" if use == "POWER" else "primary_ground"
            if library["supplies"].get(supply) != wanted:
                faults.append(f"{view(f'_{corner}.lib')}: {supply} is no {wanted} pg_pin")
        print(f"check handoff: {view(f'_{corner}.lib')}: library {library['library']}, {len(library['ports'])} ports")

    for corner, ports in parasitics.items():
        if ports is not None:
            compare_ports(view(f"_{corner}.spef"), lef["ports"], ports, faults)
            print(f"check handoff: {view(f'_{corner}.spef')}: {len(ports)} ports")

    for mode in modes:
        if netlist is None:
            attempt(read_text, view(f"_{mode}.sdc"))
            continue
        result = attempt(check_sdc, view(f"_{mode}.sdc"), top, mode, lef, netlist, faults)
        if result:
            print(f"check handoff: {view(f'_{mode}.sdc')}: {result[0]} commands, clocks {' '.join(result[1])}")
    return lef, pin_order


def compare_revisions(reference, changed, faults):
    (first_folder, first_lef, first_order), (second_folder, second_lef, second_order) = reference, changed
    where = f"{second_folder} against {first_folder}"
    if first_lef and second_lef:
        if first_lef["size"] != second_lef["size"]:
            faults.append(f"{where}: outline {' x '.join(map(str, second_lef['size']))} um differs from "
                          f"{' x '.join(map(str, first_lef['size']))} um")
        first_pins, second_pins = first_lef["pins"], second_lef["pins"]
        for name in sorted(set(first_pins) ^ set(second_pins)):
            faults.append(f"{where}: LEF pin {name} is only in {first_folder if name in first_pins else second_folder}")
        for name in sorted(set(first_pins) & set(second_pins)):
            for key, label in (("direction", "direction"), ("use", "use"), ("shapes", "layers or shapes")):
                if first_pins[name][key] != second_pins[name][key]:
                    faults.append(f"{where}: LEF pin {name} differs in its {label}")
        print(f"check handoff: {where}: {len(set(first_pins) & set(second_pins))} LEF pins compared, outline "
              f"{'equal' if first_lef['size'] == second_lef['size'] else 'different'}")
    if first_order and second_order:
        differences = [index for index, (first, second) in enumerate(zip(first_order, second_order)) if first != second]
        if len(first_order) != len(second_order):
            faults.append(f"{where}: pin order has {len(second_order)} entries, not {len(first_order)}")
        for index in differences[:20]:
            faults.append(f"{where}: pin order entry {index + 1} is {' '.join(map(str, second_order[index]))}, "
                          f"was {' '.join(map(str, first_order[index]))}")
        if len(differences) > 20:
            faults.append(f"{where}: {len(differences) - 20} more pin order entries differ")
        print(f"check handoff: {where}: {min(len(first_order), len(second_order))} pin order entries compared")


def compare_ports_only(reference, changed, faults):
    (first_folder, first_lef, _), (second_folder, second_lef, second_order) = reference, changed
    where = f"{second_folder} against {first_folder}"
    if not (first_lef and second_lef):
        return
    first_pins, second_pins = first_lef["pins"], second_lef["pins"]
    for name in sorted(set(first_pins) ^ set(second_pins)):
        faults.append(f"{where}: LEF pin {name} is only in {first_folder if name in first_pins else second_folder}")
    for name in sorted(set(first_pins) & set(second_pins)):
        for key, label in (("direction", "direction"), ("use", "use")):
            if first_pins[name][key] != second_pins[name][key]:
                faults.append(f"{where}: LEF pin {name} differs in its {label}")
    signals = [name for name in second_pins if second_pins[name]["use"] == "SIGNAL"]
    if second_order is not None and len(second_order) != len(signals):
        faults.append(f"{where}: pin order has {len(second_order)} entries for {len(signals)} signal pins")
    print(f"check handoff: {where}: {len(set(first_pins) & set(second_pins))} ports compared; outline "
          f"{' x '.join(map(str, second_lef['size']))} um, pins and order its own")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("reference", help="views folder of the base revision")
    parser.add_argument("changed", nargs="*", help="views folders of the revisions that must keep the reference's pins")
    parser.add_argument("--new-outline", action="append", default=[],
                        help="views folder of a revision with an outline and pins of its own; may be repeated")
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    modes = arguments.modes.split()

    faults = []
    results = []
    for folder in [arguments.reference] + arguments.changed + arguments.new_outline:
        if not os.path.isdir(folder):
            faults.append(f"{folder}: no such folder")
            results.append((folder, None, None))
            continue
        lef, pin_order = check_folder(folder, arguments.top, corners, modes, faults)
        results.append((folder, lef, pin_order))
    kept = len(arguments.changed)
    for changed in results[1:1 + kept]:
        compare_revisions(results[0], changed, faults)
    for changed in results[1 + kept:]:
        compare_ports_only(results[0], changed, faults)

    for fault in faults:
        print(f"check handoff: {fault}")
    if faults:
        print(f"FAIL: check handoff ({len(faults)} faults)")
        return 1
    print("PASS: check handoff")
    return 0


if __name__ == "__main__":
    sys.exit(main())
