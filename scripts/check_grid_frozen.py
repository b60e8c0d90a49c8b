#!/usr/bin/env python3
"""The ECO revision must leave every supply net's special wiring as the base has it."""
import math
import re
import sys
from collections import Counter

SUPPLY_NAMES = {"VDD", "VSS"}
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_VALUES = {"VOLTAGE": 1, "SOURCE": 1, "ORIGINAL": 1, "USE": 1, "PATTERN": 1,
              "ESTCAP": 1, "WEIGHT": 1, "FIXEDBUMP": 0}
VIA_SIZES = {"CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"}
VIA_NAMES = {"VIARULE", "LAYERS", "ROWCOL", "PATTERN"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s;]+|;')
EXAMPLES = 3


class DefError(Exception):
    pass


def tokenize(lines):
    text = "".join(lines)
    if "#" in text:
        text = re.sub(r"(?m)(^|\s)#.*$", r"\1", text)
    return TOKEN.findall(text)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise DefError("statement without ';': " + " ".join(current[:10]))


def integer(token, scale=1):
    try:
        return int(token) * scale
    except ValueError:
        raise DefError(f"number expected, found '{token}'") from None


def read_units(path):
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                return integer(words[3])
            if words and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                break
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS statement")


class WiringParser:
    """One SPECIALNETS statement at a time, coordinates multiplied by scale."""

    def __init__(self, scale, vias):
        self.scale = scale
        self.vias = vias

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def next(self):
        if self.position >= len(self.tokens):
            raise DefError(f"net {self.name}: statement ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise DefError(f"net {self.name}: expected '{wanted}', found '{token}' at token {self.position}")

    def point(self, previous):
        self.expect("(")
        values = []
        while self.peek() != ")":
            values.append(self.next())
        self.next()
        if len(values) not in (2, 3) or "*" in values[2:]:
            raise DefError(f"net {self.name}: bad point ( {' '.join(values)} )")
        if "*" in values[:2] and previous is None:
            raise DefError(f"net {self.name}: '*' in a first point")
        x = previous[0] if values[0] == "*" else integer(values[0], self.scale)
        y = previous[1] if values[1] == "*" else integer(values[1], self.scale)
        extension = integer(values[2], self.scale) if len(values) == 3 else None
        return (x, y, extension)

    def add(self, row, shape):
        self.shapes.setdefault(row, Counter())[shape] += 1

    def other_layer(self, via, layer):
        # After a via the path goes on in the via's other metal.  A via from
        # the LEF has no layers here, so the label names the via instead.
        definition = dict((group[0], group[1:]) for group in self.vias.get(via, ()))
        layers = definition.get("LAYERS")
        if layers and layer == layers[0]:
            return layers[2]
        if layers and layer == layers[2]:
            return layers[0]
        return f"{layer}>{via}"

    def routing_points(self, layer, width, shape, style, shield):
        current = None
        mask = None
        drawn = 0
        while self.peek() not in (None, "NEW", "+"):
            token = self.peek()
            if token == "(":
                point = self.point(current)
                if current is not None:
                    ends = tuple(sorted((current, point), key=lambda end: (end[0], end[1], end[2] or 0)))
                    self.add(("layer", layer), ("wire", width, shape, style, mask, shield) + ends)
                    drawn += 1
                current = point
                mask = None
                continue
            self.next()
            if current is None:
                raise DefError(f"net {self.name}: path on {layer} starts with '{token}'")
            if token == "MASK":
                mask = self.next()
            elif token == "VIRTUAL":
                current = self.point(current)
            elif token == "RECT":
                self.expect("(")
                deltas = [integer(self.next(), self.scale) for _ in range(4)]
                self.expect(")")
                box = (current[0] + min(deltas[0], deltas[2]), current[1] + min(deltas[1], deltas[3]),
                       current[0] + max(deltas[0], deltas[2]), current[1] + max(deltas[1], deltas[3]))
                self.add(("layer", layer), ("rect", shape, mask, shield) + box)
                mask = None
                drawn += 1
            else:
                orient = self.next() if self.peek() in ORIENTS else "N"
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if self.peek() == "DO":
                    self.next()
                    columns = integer(self.next())
                    self.expect("BY")
                    rows = integer(self.next())
                    self.expect("STEP")
                    step_x = integer(self.next(), self.scale)
                    step_y = integer(self.next(), self.scale)
                for column in range(columns):
                    for row in range(rows):
                        self.add(("via", token), ("via", orient, current[0] + column * step_x,
                                                  current[1] + row * step_y, mask, shape, shield))
                self.used_vias.add(token)
                layer = self.other_layer(token, layer)
                mask = None
                drawn += 1
        if current is None:
            raise DefError(f"net {self.name}: path on {layer} without points")
        if not drawn:
            self.add(("layer", layer), ("point", width, shape, style, shield, current))

    def path(self, shield):
        while True:
            layer = self.next()
            width = integer(self.next(), self.scale)
            shape = style = None
            while self.peek() == "+" and self.tokens[self.position + 1:self.position + 2] in (["SHAPE"], ["STYLE"]):
                self.next()
                if self.next() == "SHAPE":
                    shape = self.next()
                else:
                    style = integer(self.next())
                    self.used_styles.add(style)
            self.routing_points(layer, width, shape, style, shield)
            if self.peek() != "NEW":
                return
            self.next()

    def net(self, tokens):
        self.tokens, self.position = tokens, 0
        self.name = tokens[1] if len(tokens) > 1 else "(no name)"
        self.shapes = {}
        self.used_vias = set()
        self.used_styles = set()
        self.expect("-")
        self.next()
        use = None

        # connections
        while self.peek() == "(":
            while self.next() != ")":
                pass

        shape = mask = shield = None
        while self.peek() is not None:
            self.expect("+")
            keyword = self.next()
            if keyword in ("COVER", "FIXED", "ROUTED", "SHIELD"):
                shield = self.next() if keyword == "SHIELD" else None
                shape = mask = None
                if self.peek() not in (None, "+"):
                    self.path(shield)
            elif keyword == "SHAPE":
                shape = self.next()
            elif keyword == "MASK":
                mask = self.next()
            elif keyword == "RECT":
                layer = self.next()
                first = self.point(None)
                second = self.point(first)
                box = (min(first[0], second[0]), min(first[1], second[1]),
                       max(first[0], second[0]), max(first[1], second[1]))
                self.add(("layer", layer), ("rect", shape, mask, shield) + box)
                mask = None
            elif keyword == "POLYGON":
                layer = self.next()
                points = [self.point(None)]
                while self.peek() == "(":
                    points.append(self.point(points[-1]))
                if len(points) < 3:
                    raise DefError(f"net {self.name}: polygon on {layer} with {len(points)} points")
                self.add(("layer", layer), ("polygon", shape, mask, shield, canonical_ring(points)))
                mask = None
            elif keyword == "VIA":
                via = self.next()
                orient = self.next() if self.peek() in ORIENTS else "N"
                if self.peek() != "(":
                    raise DefError(f"net {self.name}: via {via} without a point")
                previous = None
                while self.peek() == "(":
                    previous = self.point(previous)
                    self.add(("via", via), ("via", orient, previous[0], previous[1], mask, shape, shield))
                self.used_vias.add(via)
                mask = None
            elif keyword == "USE":
                use = self.next()
            elif keyword in NET_VALUES:
                for _ in range(NET_VALUES[keyword]):
                    self.next()
            elif keyword == "PROPERTY":
                while self.peek() not in (None, "+"):
                    self.next()
            else:
                raise DefError(f"net {self.name}: cannot parse '+ {keyword}' at token {self.position}")
        return self.name, {"use": use, "shapes": self.shapes, "vias": self.used_vias, "styles": self.used_styles}


def canonical_ring(points):
    ring = [(x, y) for x, y, _ in points]
    if len(ring) > 1 and ring[0] == ring[-1]:
        ring.pop()
    forms = []
    for order in (ring, ring[::-1]):
        start = order.index(min(order))
        forms.append(tuple(order[start:] + order[:start]))
    return min(forms)


def parse_via(tokens, scale):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("bad VIAS statement: " + " ".join(tokens[:10]))
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise DefError(f"via {tokens[1]}: '{token}' before the first '+'")

    geometry = []
    index = 0
    while index < len(groups):
        group = groups[index]
        key = group[0] if group else ""
        if key in VIA_SIZES:
            geometry.append((key,) + tuple(integer(value, scale) for value in group[1:]))
        elif key in VIA_NAMES:
            geometry.append(tuple(group))
        elif key in ("RECT", "POLYGON") and len(group) > 1:
            mask = ""
            points = group[2:]
            if not points and index + 1 < len(groups) and groups[index + 1][:1] == ["MASK"]:
                index += 1
                mask = groups[index][1] if len(groups[index]) > 1 else ""
                points = groups[index][2:]
            values = tuple(integer(value, scale) for value in points if value not in ("(", ")"))
            geometry.append((key, group[1], mask, values))
        else:
            raise DefError(f"via {tokens[1]}: cannot parse '+ {' '.join(group[:4])}'")
        index += 1
    return tokens[1], tuple(sorted(geometry, key=repr))


def parse_style(tokens, scale):
    if len(tokens) < 3 or tokens[:2] != ["-", "STYLE"]:
        raise DefError("bad STYLES statement: " + " ".join(tokens[:10]))
    return integer(tokens[2]), tuple(value if value in ("(", ")", "*") else integer(value, scale)
                                     for value in tokens[3:])


def die_area(lines, scale):
    return tuple(integer(value, scale) for value in tokenize(lines)[1:-1] if value not in ("(", ")"))


def read_def(path, scale):
    try:
        return scan_def(path, scale)
    except DefError as error:
        raise DefError(f"{path}: {error}") from None


def scan_def(path, scale):
    design = {"diearea": None, "vias": {}, "styles": {}, "nets": None, "declared": None}
    section = None
    in_die_area = False
    collected = []
    parser = WiringParser(scale, design["vias"])

    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split(None, 2)

            # sections up to END
            if section:
                if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
                    tokens = tokenize(collected)
                    groups = list(statements(tokens))
                    if section == "VIAS":
                        design["vias"].update(parse_via(group, scale) for group in groups[1:])
                    elif section == "STYLES":
                        design["styles"].update(parse_style(group, scale) for group in groups[1:])
                    else:
                        if len(groups[0]) != 2:
                            raise DefError("bad SPECIALNETS header")
                        design["declared"] = integer(groups[0][1])
                        design["nets"] = {}
                        for group in groups[1:]:
                            name, net = parser.net(group)
                            design["nets"][name] = net
                        section = None
                        break
                    section = None
                    collected = []
                else:
                    collected.append(line)
                continue

            # die area up to ';'
            if in_die_area:
                collected.append(line)
                if ";" in line:
                    design["diearea"] = die_area(collected, scale)
                    in_die_area = False
                continue

            if not words:
                continue
            if words[0] in ("VIAS", "STYLES", "SPECIALNETS"):
                if words[0] == "SPECIALNETS" and design["nets"] is not None:
                    raise DefError("second SPECIALNETS section")
                section = words[0]
                collected = [line]
            elif words[0] == "DIEAREA":
                collected = [line]
                if ";" in line:
                    design["diearea"] = die_area(collected, scale)
                else:
                    in_die_area = True

    if section or in_die_area:
        raise DefError(f"file ends inside {section or 'DIEAREA'}")
    if design["nets"] is None:
        raise DefError("no SPECIALNETS section")
    if design["declared"] != len(design["nets"]):
        raise DefError(f"SPECIALNETS declares {design['declared']} nets, {len(design['nets'])} parsed")
    return design


def supply_nets(design):
    return {name: net for name, net in design["nets"].items()
            if name in SUPPLY_NAMES or net["use"] in SUPPLY_USES}


def describe(row, shape, units):
    digits = len(str(units))

    def microns(value):
        return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")

    def place(point):
        values = [microns(value) for value in point if value is not None]
        return "( " + " ".join(values) + " )"

    kind = shape[0]
    if kind == "wire":
        _, width, shape_type, style, mask, shield, first, second = shape
        words = [microns(width), place(first), place(second)]
    elif kind == "point":
        _, width, shape_type, style, shield, point = shape
        mask = None
        words = [microns(width), place(point)]
    elif kind == "rect":
        _, shape_type, mask, shield, *box = shape
        style = None
        words = ["RECT", place(box[:2]), place(box[2:])]
    elif kind == "polygon":
        _, shape_type, mask, shield, ring = shape
        style = None
        words = ["POLYGON"] + [place(point) for point in ring]
    else:
        _, orient, x, y, mask, shape_type, shield = shape
        style = None
        words = [orient, place((x, y))]
    extras = [("SHAPE", shape_type), ("STYLE", style), ("MASK", mask), ("SHIELD", shield)]
    words += [f"{key} {value}" for key, value in extras if value is not None]
    return f"{row[1]} " + " ".join(words) + " (um)"


def compare(paths):
    base_units, eco_units = (read_units(path) for path in paths)
    units = math.lcm(base_units, eco_units)
    base, eco = (read_def(path, units // unit) for path, unit in zip(paths, (base_units, eco_units)))
    problems = []

    # units and die
    print(f"check grid-frozen: units base {base_units}, ECO {eco_units} per um, compared at {units}")
    if base["diearea"] is None or eco["diearea"] is None:
        problems.append("DIEAREA missing")
    elif base["diearea"] != eco["diearea"]:
        problems.append("DIEAREA differs")
    print(f"check grid-frozen: DIEAREA base {base['diearea']}, ECO {eco['diearea']}")

    # supply nets present in both
    base_supplies, eco_supplies = supply_nets(base), supply_nets(eco)
    for name in sorted(set(base_supplies) ^ set(eco_supplies)):
        where = "base" if name in base_supplies else "ECO"
        problems.append(f"supply net {name} only in {where}")
    if not base_supplies and not eco_supplies:
        problems.append("no supply nets")

    # shapes per layer and via
    used_vias = set()
    used_styles = set()
    for name in sorted(set(base_supplies) & set(eco_supplies)):
        before, after = base_supplies[name], eco_supplies[name]
        used_vias |= before["vias"] | after["vias"]
        used_styles |= before["styles"] | after["styles"]
        print()
        print(f"net {name} (USE {before['use']} / {after['use']})")
        if before["use"] != after["use"]:
            problems.append(f"{name} USE {before['use']} becomes {after['use']}")
        print(f"  {'layer or via':<34} {'base':>8} {'ECO':>8} {'missing':>8} {'added':>8}")
        details = []
        for row in sorted(set(before["shapes"]) | set(after["shapes"])):
            shapes_before = before["shapes"].get(row, Counter())
            shapes_after = after["shapes"].get(row, Counter())
            missing = shapes_before - shapes_after
            added = shapes_after - shapes_before
            counts = [sum(shapes.values()) for shapes in (shapes_before, shapes_after, missing, added)]
            print(f"  {row[1]:<34} {counts[0]:>8} {counts[1]:>8} {counts[2]:>8} {counts[3]:>8}")
            if counts[2] or counts[3]:
                problems.append(f"{name} {row[1]}: {counts[2]} missing, {counts[3]} added")
                details += [f"    missing {describe(row, shape, units)}" for shape in list(missing)[:EXAMPLES]]
                details += [f"    added   {describe(row, shape, units)}" for shape in list(added)[:EXAMPLES]]
        totals = [sum(sum(shapes.values()) for shapes in net["shapes"].values()) for net in (before, after)]
        print(f"  {'total':<34} {totals[0]:>8} {totals[1]:>8}")
        for line in details:
            print(line)
        for where, total in zip(("base", "ECO"), totals):
            if total == 0:
                problems.append(f"{name} has no shapes in {where}")

    # via and style definitions
    print()
    lef_vias = 0
    for via in sorted(used_vias):
        if via not in base["vias"] and via not in eco["vias"]:
            lef_vias += 1
        elif base["vias"].get(via) != eco["vias"].get(via):
            problems.append(f"via {via} defined differently")
    print(f"check grid-frozen: {len(used_vias)} vias used, {len(used_vias) - lef_vias} from VIAS compared, "
          f"{lef_vias} from the LEF")
    for style in sorted(used_styles):
        if style not in base["styles"] or base["styles"].get(style) != eco["styles"].get(style):
            problems.append(f"STYLE {style} missing or different")
    return problems


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_grid_frozen.py BASE.def ECO.def")
        print("check grid-frozen: FAIL (usage)")
        return 1
    try:
        problems = compare(arguments)
    except (OSError, DefError) as error:
        problems = [str(error)]
    except Exception as error:
        problems = [f"crash, {type(error).__name__}: {error}"]
    if problems:
        shown = "; ".join(problems[:8]) + (f"; {len(problems) - 8} more" if len(problems) > 8 else "")
        print(f"check grid-frozen: FAIL ({shown})")
        return 1
    print("check grid-frozen: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
