#!/usr/bin/env python3
"""Check the hand-off views of beam_quad and wheatear_mbg against each other, and write a report.

Every check that runs gives PASS or FAIL, and one that cannot run (a missing file, a line that does not
parse, a tool that stops) gives ERROR. The exit code is 0 when every check passed, 1 when a check failed
and all could run, and 2 when a check could not run.
"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

PARTITION = "beam_quad"
TOP = "wheatear_mbg"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SECTIONS = ("abstract", "ports", "liberty", "parasitics", "assembly", "constraints")
CLOCKS = {PARTITION: ["clk_core"], TOP: ["clk_core", "cfg_clk"]}

# The flow scales the capacitance unit of one nominal extraction for each corner (flow/lib/common.tcl)
CAP_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Coordinates in microns compare to the database unit of the views
GRID = 0.0005

# Delay arcs of the timing model, whose values must shrink from slow to typical to fast
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")
# A fast view written in a session that also holds the slow corner keeps the slow clock-to-output, so
# every delay must be at least this much below its slow value
FAST_MARGIN = 0.8

# Port slacks from the timing model against flat timing: setup at slow, hold at fast, both in func
FLAT_CHECKS = (("slow", "setup", "max"), ("fast", "hold", "min"))
FLAT_CLASSES = ("down", "up")
FLAT_TOLERANCE = 0.15

KIT_MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CannotRun(Exception):
    pass


def read_text(path):
    if not path:
        raise CannotRun("no file given")
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def near(a, b):
    return abs(a - b) <= GRID


def box_text(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


# LEF abstract

class Lef:
    """One macro of a LEF file: its size, origin and the rectangles of each pin"""

    SKIPPED_IN_PIN = {"USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY"}

    def __init__(self, path):
        self.path = path
        self.macro = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.directions = {}
        text = read_text(path)
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#")[0]
            self.tokens += [(word, number) for word in line.split()]
        self.position = 0
        self.parse()

    def fail(self, reason):
        number = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CannotRun(f"{self.path}:{number}: {reason}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self):
        """The words up to the next ';'"""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"'{word}' is no number")

    def parse(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word == "MACRO":
                if self.macro is not None:
                    self.fail("more than one MACRO")
                self.macro = self.next()
                self.parse_macro()
            elif word == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a MACRO")
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                while self.next() != "END":
                    pass
                self.next()
            else:
                self.statement()
        if self.macro is None:
            raise CannotRun(f"{self.path}: no MACRO")
        if self.size is None:
            raise CannotRun(f"{self.path}: MACRO {self.macro} has no SIZE")
        if not self.pins:
            raise CannotRun(f"{self.path}: MACRO {self.macro} has no PIN")

    def parse_macro(self):
        while True:
            word = self.next()
            if word == "END":
                if self.next() != self.macro:
                    self.fail("END of another MACRO")
                return
            if word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE is not 'X BY Y'")
                self.size = (self.number(words[0]), self.number(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    self.fail("ORIGIN is not 'X Y'")
                self.origin = (self.number(words[0]), self.number(words[1]))
            elif word == "PIN":
                self.parse_pin(self.next())
            elif word == "OBS":
                while self.next() != "END":
                    pass
            else:
                self.statement()

    def parse_pin(self, name):
        rectangles = self.pins.setdefault(name, [])
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.fail(f"END of PIN {name} names another pin")
                return
            if word == "PORT":
                self.parse_port(name, rectangles)
            elif word == "DIRECTION":
                self.directions[name] = self.statement()[0]
            elif word in self.SKIPPED_IN_PIN or word.startswith("ANTENNA"):
                self.statement()
            else:
                self.fail(f"'{word}' in PIN {name} is not read")

    def parse_port(self, name, rectangles):
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None or len(words) != 4:
                    self.fail(f"RECT of PIN {name} without a layer or four numbers")
                x1, y1, x2, y2 = (self.number(value) for value in words)
                rectangles.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word == "CLASS":
                continue
            else:
                self.fail(f"'{word}' in a PORT of PIN {name} is not compared (only RECT is)")


def read_layer_map(path):
    """Pin and label layers of each routing layer, from a stream layer map"""
    pins, labels = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise CannotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
        name, purposes, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = (layer, datatype)
        elif set(purposes.split(",")) <= {"PIN", "LEFPIN"} and "PIN" in purposes.split(","):
            pins.setdefault(name, (layer, datatype))
    if not pins or not labels:
        raise CannotRun(f"{path}: no pin or pin label layers")
    return pins, labels


def load_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout Python module is missing (run with $PYTHON_EXE)")
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{path or 'no GDS given'}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path}: {error}")
    return layout


def gds_pins(layout, cell, pin_layers, label_layers):
    """Pin boxes by layer name, and label positions by text, of one cell's own shapes"""
    boxes, labels = {}, collections.defaultdict(list)
    scale = layout.dbu
    for name, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        found = set()
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    box = shape.bbox()
                    found.add((box.left, box.bottom, box.right, box.top))
        boxes[name] = found
    for name, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels[shape.text_string].append((name, shape.text_pos.x * scale, shape.text_pos.y * scale))
    return boxes, labels


def check_abstract(views):
    report, args = views.report, views.args
    lef = views.lef("abstract")
    layers = views.layers("abstract")
    layout = views.gds("abstract")
    if lef is None or layers is None or layout is None:
        report.error("abstract", "LEF pins against GDS pins", "not compared, an input above could not be read")
        return
    cell = layout.cell(lef.macro)
    if cell is None:
        report.error("abstract", "LEF pins against GDS pins", f"the GDS has no cell {lef.macro}")
        return
    dbu = layout.dbu

    # Outline, in the cell's coordinates: a LEF ORIGIN moves the macro's geometry by that much
    box = cell.bbox()
    gds_box = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    lef_box = (0.0, 0.0, lef.size[0], lef.size[1])
    shift = lef.origin * 2
    report.verdict("abstract", "LEF outline equals the GDS cell's bounding box",
                   all(near(a, b) for a, b in zip(lef_box, gds_box)),
                   f"LEF {box_text(lef_box)}, GDS {box_text(gds_box)}")
    if args.die_def:
        die = report.run("abstract", "partition DEF die read", lambda: read_die(args.die_def), box_text)
        if die:
            report.verdict("abstract", "LEF outline equals the DEF die", all(near(a, b) for a, b in zip(lef_box, die)),
                           f"LEF {box_text(lef_box)}, DEF {box_text(die)}")
    else:
        report.skip("LEF outline against the DEF die (no --def given; the GDS bounding box was compared)")

    # Pins: every LEF box is a pin shape of the same layer and box, and the pin's label lies on one of them
    pin_layers, label_layers = layers
    boxes, labels = gds_pins(layout, cell, pin_layers, label_layers)
    by_layer = collections.defaultdict(list)
    for text, places in labels.items():
        for layer, x, y in places:
            by_layer[layer].append((text, x, y))
    faults = []
    rectangles = 0
    for name, shapes in sorted(lef.pins.items()):
        if not shapes:
            faults.append(f"{name} has no RECT")
        labelled = False
        for layer, rectangle in shapes:
            rectangles += 1
            if layer not in pin_layers:
                faults.append(f"{name} on {layer}, which has no pin layer in the map")
                continue
            left, bottom, right, top = (value + offset for value, offset in zip(rectangle, shift))
            number, datatype = pin_layers[layer]
            if tuple(round(value / dbu) for value in (left, bottom, right, top)) not in boxes[layer]:
                faults.append(f"{name} {layer} {box_text(rectangle)} has no GDS pin shape on {number}/{datatype} "
                              "with that box")
            inside = {text for text, x, y in by_layer[layer]
                      if left - GRID <= x <= right + GRID and bottom - GRID <= y <= top + GRID}
            labelled |= name in inside
            others = " ".join(sorted(inside - {name}))
            if others:
                faults.append(f"{name} {layer} {box_text(rectangle)} holds the GDS label of {others}")
        if shapes and not labelled:
            faults.append(f"{name} has its GDS label on none of its LEF boxes")
    report.verdict("abstract", "every LEF pin box is a GDS pin shape on its layer, with the pin's label on it",
                   not faults, f"{len(lef.pins)} pins, {rectangles} boxes, {len(faults)} fault(s)", faults)

    extra = sorted(name for name in labels if name not in lef.pins)
    report.verdict("abstract", "every GDS pin label names a LEF pin", not extra,
                   f"{len(labels)} labels, {len(extra)} without a LEF pin", extra)


def read_die(path):
    try:
        with open(path) as source:
            units = None
            for number, line in enumerate(source, 1):
                words = line.replace(";", " ; ").split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if units is None or len(values) != 4:
                        raise CannotRun(f"{path}:{number}: DIEAREA is no rectangle or comes before UNITS")
                    return tuple(value / units for value in values)
                elif words[:1] in (["COMPONENTS"], ["PINS"]):
                    break
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    raise CannotRun(f"{path}: no DIEAREA")


# Verilog netlist

# Comments and attributes, escaped names, names, numbers and constants, and single characters
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))", re.S)


class Netlist:
    """Ports, nets and instance connections of one module of a structural netlist"""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.vectors = {}
        self.nets = set()
        self.connections = collections.Counter()
        self.aliases = {}
        self.instances = collections.Counter()
        text = read_text(path)
        self.tokens = [(kind, value) for kind, value in self.scan(text)]
        self.position = 0
        self.parse()

    def scan(self, text):
        for match in TOKEN.finditer(text):
            comment, escaped, name, number, other = match.groups()
            if comment:
                continue
            if escaped:
                yield "name", escaped[1:]
            elif name:
                yield "name", name
            elif number:
                yield "number", number
            elif other:
                yield "symbol", other

    def fail(self, reason):
        raise CannotRun(f"{self.path}: module {self.module}: {reason}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def expect(self, value):
        found = self.next()[1]
        if found != value:
            self.fail(f"'{value}' expected, '{found}' found")

    def parse(self):
        while self.position < len(self.tokens):
            kind, value = self.next()
            if kind == "name" and value == "module":
                name = self.next()[1]
                if name == self.module:
                    self.parse_module()
                    return
        self.fail("not in the file")

    def parse_module(self):
        self.expect("(")
        while self.next()[1] != ")":
            pass
        self.expect(";")
        while True:
            kind, value = self.next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.parse_declaration(value)
            elif value == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                for a, b in zip(left, right):
                    if a is not None and b is not None:
                        self.aliases[a] = b
            elif kind == "name":
                self.parse_instance(value)
            else:
                self.fail(f"cannot parse at '{value}'")
        if not self.ports:
            self.fail("no port declarations")
        for name in self.ports:
            self.connections[name] += 1

    def parse_range(self):
        self.expect("[")
        high = int(self.next()[1])
        low = high
        if self.peek()[1] == ":":
            self.next()
            low = int(self.next()[1])
        self.expect("]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_declaration(self, kind):
        rng = None
        if self.peek()[1] == "[":
            rng = self.parse_range()
        while True:
            name = self.next()[1]
            if rng:
                self.vectors[name] = rng
                names = self.bits(name, *rng)
            else:
                names = [name]
            for bit in names:
                if kind in ("input", "output", "inout"):
                    self.ports[bit] = kind
                self.nets.add(bit)
            value = self.next()[1]
            if value == ";":
                return
            if value != ",":
                self.fail(f"',' or ';' expected in a declaration, '{value}' found")

    def parse_expression(self):
        """Bits of an expression, msb first; None stands for a constant bit"""
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                kind, value = self.next()
                if value == "}":
                    return bits
                if value != ",":
                    self.fail(f"',' or '}}' expected in a concatenation, '{value}' found")
        if kind == "number":
            width = re.match(r"(\d*)'", value)
            return [None] * (int(width.group(1)) if width and width.group(1) else 1)
        if kind != "name":
            self.fail(f"a net expected, '{value}' found")
        if self.peek()[1] == "[":
            return self.bits(value, *self.parse_range())
        if value in self.vectors:
            return self.bits(value, *self.vectors[value])
        return [value]

    def parse_instance(self, cell):
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell} are not read")
        kind, name = self.next()
        if kind != "name":
            self.fail(f"instance of {cell}: a name expected, '{name}' found")
        self.instances[cell] += 1
        self.expect("(")
        if self.peek()[1] == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                self.next()
                self.expect("(")
                if self.peek()[1] != ")":
                    for bit in self.parse_expression():
                        if bit is not None:
                            self.connections[bit] += 1
                self.expect(")")
                kind, value = self.next()
                if value == ")":
                    break
                if value != ",":
                    self.fail(f"instance {name}: ',' or ')' expected, '{value}' found")
        self.expect(";")

    def groups(self):
        """Nets joined by assign statements: {name of the driving side: (names, connections)}"""
        def root(name):
            seen = set()
            while name in self.aliases and name not in seen:
                seen.add(name)
                name = self.aliases[name]
            return name
        found = {}
        for name in self.nets:
            names, count = found.get(root(name), ([], 0))
            found[root(name)] = (names + [name], count + self.connections[name])
        return found


# Liberty

LIBERTY_NAME = re.compile(r"[A-Za-z_][\w.]*")
LIBERTY_VALUE = re.compile(r"[^;\n}]*")


class Liberty:
    """Groups and attributes of a Liberty file, as nested dictionaries"""

    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.length = len(self.text)
        self.position = 0
        self.root = self.parse_group("file", [])
        libraries = [group for group in self.root["groups"] if group["type"] == "library"]
        if len(libraries) != 1:
            raise CannotRun(f"{path}: {len(libraries)} library groups")
        self.library = libraries[0]

    def fail(self, reason):
        line = self.text.count("\n", 0, self.position) + 1
        raise CannotRun(f"{self.path}:{line}: {reason}")

    def skip(self, newlines=True):
        while self.position < self.length:
            char = self.text[self.position]
            if char == "\\" and self.text.startswith("\n", self.position + 1):
                self.position += 2
            elif char in " \t\r" or (newlines and char == "\n"):
                self.position += 1
            elif self.text.startswith("/*", self.position):
                end = self.text.find("*/", self.position + 2)
                if end < 0:
                    self.fail("comment not closed")
                self.position = end + 2
            else:
                return

    def parse_group(self, kind, names):
        group = {"type": kind, "names": names, "attributes": {}, "complex": collections.defaultdict(list),
                 "groups": []}
        while True:
            self.skip()
            if self.position >= self.length:
                if kind == "file":
                    return group
                self.fail(f"group {kind} not closed")
            if self.text[self.position] == "}":
                if kind == "file":
                    self.fail("'}' outside a group")
                self.position += 1
                return group
            match = LIBERTY_NAME.match(self.text, self.position)
            if not match:
                self.fail(f"cannot parse at '{self.text[self.position:self.position + 30].splitlines()[0]}'")
            name = match.group(0)
            self.position = match.end()
            self.skip(newlines=False)
            char = self.text[self.position] if self.position < self.length else ""
            if char == ":":
                self.position += 1
                self.skip(newlines=False)
                group["attributes"][name] = self.value()
            elif char == "(":
                arguments = self.arguments()
                self.skip()
                if self.position < self.length and self.text[self.position] == "{":
                    self.position += 1
                    group["groups"].append(self.parse_group(name, arguments))
                else:
                    if self.position < self.length and self.text[self.position] == ";":
                        self.position += 1
                    group["complex"][name].append(arguments)
            else:
                self.fail(f"':' or '(' expected after {name}")

    def value(self):
        if self.text.startswith('"', self.position):
            end = self.text.find('"', self.position + 1)
            if end < 0:
                self.fail("string not closed")
            value = self.text[self.position + 1:end]
            self.position = end + 1
        else:
            match = LIBERTY_VALUE.match(self.text, self.position)
            value = match.group(0).strip()
            self.position = match.end()
        self.skip(newlines=False)
        if self.position < self.length and self.text[self.position] == ";":
            self.position += 1
        return value

    def arguments(self):
        self.position += 1
        arguments = []
        current = ""
        while True:
            if self.position >= self.length:
                self.fail("'(' not closed")
            char = self.text[self.position]
            if char == '"':
                end = self.text.find('"', self.position + 1)
                if end < 0:
                    self.fail("string not closed")
                current += self.text[self.position + 1:end]
                self.position = end + 1
            elif char == "\\" and self.text.startswith("\n", self.position + 1):
                self.position += 2
            elif char == ",":
                arguments.append(current.strip())
                current = ""
                self.position += 1
            elif char == ")":
                self.position += 1
                if current.strip() or arguments:
                    arguments.append(current.strip())
                return arguments
            else:
                current += char
                self.position += 1

    def cell(self, name):
        cells = [group for group in self.library["groups"] if group["type"] == "cell" and group["names"] == [name]]
        if len(cells) != 1:
            raise CannotRun(f"{self.path}: {len(cells)} cells named {name}")
        return cells[0]

    def pins(self, cell):
        """Pins of a cell with their groups and directions; a bus bit takes the bus's direction unless it has its own"""
        found = {}

        def walk(group, direction):
            for child in group["groups"]:
                own = child["attributes"].get("direction", direction)
                if child["type"] == "pin":
                    for name in child["names"]:
                        found[name] = (child, own)
                elif child["type"] == "bus":
                    walk(child, own)
        walk(cell, None)
        return found

    def delays(self, cell):
        """{(pin, related pin, timing type, sense, table): [values]} of the delay arcs"""
        arcs = {}
        for pin, (group, _) in self.pins(cell).items():
            for timing in group["groups"]:
                if timing["type"] != "timing":
                    continue
                kind = timing["attributes"].get("timing_type", "combinational")
                if kind not in DELAY_TYPES:
                    continue
                related = timing["attributes"].get("related_pin", "")
                sense = timing["attributes"].get("timing_sense", "")
                for table in timing["groups"]:
                    if table["type"] not in DELAY_TABLES:
                        continue
                    rows = table["complex"].get("values")
                    if not rows:
                        raise CannotRun(f"{self.path}: {pin}: {table['type']} without values")
                    try:
                        values = [float(word) for row in rows[0] for word in row.split(",") if word.strip()]
                    except ValueError:
                        raise CannotRun(f"{self.path}: {pin}: {table['type']} values do not parse")
                    arcs[(pin, related, kind, sense, table["type"])] = values
        return arcs


def corner_of(path, suffix):
    for corner in CORNERS:
        if path.endswith(f"_{corner}{suffix}"):
            return corner
    return None


def by_corner(report, section, paths, suffix, what):
    found = {}
    for path in paths:
        corner = corner_of(path, suffix)
        if corner is None:
            report.error(section, f"{what} corners", f"{path} does not end in _slow, _typ or _fast{suffix}")
            continue
        found[corner] = path
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        report.error(section, f"{what} corners", f"no {what} for {', '.join(missing)}")
    return found


def check_ports(views):
    report = views.report
    netlist = views.netlist("ports")
    lef = views.lef("ports")
    libraries = views.libraries("ports")
    if netlist is None:
        report.error("ports", "ports against the abstract and the timing models", "the partition netlist could not be read")
        return
    if lef is not None:
        missing = [name for name in netlist.ports if name not in lef.pins]
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
        wrong = [f"{name} {kind} in the netlist, {lef.directions.get(name)} in the LEF"
                 for name, kind in netlist.ports.items() if name in lef.pins and lef.directions.get(name) != direction[kind]]
        report.verdict("ports", "every netlist port is a LEF pin of the same direction", not missing and not wrong,
                       f"{len(netlist.ports)} ports, {len(missing)} missing, {len(wrong)} of another direction",
                       missing + wrong)
    for corner in CORNERS:
        library = libraries.get(corner)
        if library is None:
            report.error("ports", f"ports against the {corner} timing model", "the model could not be read")
            continue
        try:
            pins = library.pins(library.cell(PARTITION))
        except CannotRun as error:
            report.error("ports", f"ports against the {corner} timing model", str(error))
            continue
        missing = [name for name in netlist.ports if name not in pins]
        wrong = [f"{name} {kind} in the netlist, {pins[name][1]} in the model"
                 for name, kind in netlist.ports.items() if name in pins and pins[name][1] != kind]
        report.verdict("ports", f"every netlist port is a pin of the same direction in the {corner} model",
                       not missing and not wrong,
                       f"{len(netlist.ports)} ports, {len(missing)} missing, {len(wrong)} of another direction",
                       missing + wrong)


def check_liberty(views):
    report, args = views.report, views.args
    libraries = views.libraries("liberty")
    arcs = {}
    for corner in CORNERS:
        if corner not in libraries:
            continue
        library = libraries[corner]
        try:
            arcs[corner] = library.delays(library.cell(PARTITION))
        except CannotRun as error:
            report.error("liberty", f"delay arcs of the {corner} model", str(error))
            continue
        attributes = library.library["attributes"]
        report.note("liberty", f"{corner} model {library.library['names'][0]}: nom_voltage {attributes.get('nom_voltage')}, "
                    f"nom_temperature {attributes.get('nom_temperature')}, {len(arcs[corner])} delay tables")

    # Slow above typical above fast on every delay table
    for slower, faster in (("slow", "fast"), ("slow", "typ"), ("typ", "fast")):
        limit = FAST_MARGIN if (slower, faster) == ("slow", "fast") else 1.0
        name = f"every delay of the {faster} model is below " + (f"{limit:g} times " if limit < 1 else "") + \
            f"the {slower} model's"
        if slower not in arcs or faster not in arcs:
            report.error("liberty", name, "a model could not be read")
            continue
        faults = []
        ratios = []
        compared = 0
        for key, values in arcs[slower].items():
            other = arcs[faster].get(key)
            if other is None or len(other) != len(values):
                faults.append(f"{key[0]} from {key[1] or '-'} {key[2]} {key[4]}: not in the {faster} model with the same table")
                continue
            compared += 1
            for slow_value, fast_value in zip(values, other):
                if slow_value > 0:
                    ratios.append((fast_value / slow_value, key))
        over = {}
        for ratio, key in ratios:
            if ratio >= limit:
                over[key] = max(ratio, over.get(key, ratio))
        faults += [f"{key[0]} from {key[1] or '-'} {key[2]} {key[4]}: {faster}/{slower} up to {ratio:.3f}"
                   for key, ratio in sorted(over.items(), key=lambda item: -item[1])]
        highest = max(ratios)[0] if ratios else float("nan")
        report.verdict("liberty", name, compared > 0 and not faults,
                       f"{compared} tables, {len(ratios)} values, highest {faster}/{slower} ratio {highest:.3f}", faults)

    if args.flat_timing:
        check_flat(report, args)
    else:
        report.skip("port slacks of the timing models against flat timing (no --flat-timing given)")


# Port slacks of the timing models in the top, against flat timing

FLAT_SESSION = r"""
source @repository@/flow/lib/kit.tcl
set corner @corner@
read_liberty [kit_cell_lib $corner]
foreach name {@macros@} {
  read_liberty [kit_macro_view $name lib $corner]
}
read_liberty {@model@}
read_verilog {@netlist@}
link_design @top@
read_spef {@spef@}
set ::clock_tree_built 1
source {@sdc@}
set_propagated_clock [all_clocks]
# The SDC sets port loads, which OpenSTA times correctly only once the parasitics are read after them
read_spef {@spef@}

# Worst path of each crossing: into a partition's own inputs from the head, and from its clock to a head register
proc worst {paths keep} {
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[$keep $start $end]} {
      return [list [get_property $path slack] $start $end]
    }
  }
  return {}
}
proc from_head {start end} { return [expr {![string match u_quad* $start]}] }
proc to_head {start end} { return [expr {![string match u_quad* $end] && [string first / $end] >= 0}] }

set results [open {@results@} w]
set partitions {}
foreach cell [get_cells u_quad*] {
  if {[get_property $cell ref_name] eq "@partition@"} { lappend partitions [get_full_name $cell] }
}
foreach partition [lsort $partitions] {
  set down [find_timing_paths -to [get_pins $partition/dn_in*] -path_delay @delay@ -group_path_count 1000 -sort_by_slack]
  puts $results [join [concat down $partition [worst $down from_head]]]
  set up [find_timing_paths -from [get_pins $partition/clk_core] -path_delay @delay@ -group_path_count 1000 -sort_by_slack]
  puts $results [join [concat up $partition [worst $up to_head]]]
}
close $results
puts "check_handoff: done"
"""


def flat_crossings(path):
    try:
        data = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    if data.get("estimate"):
        raise CannotRun(f"{path} is an estimate on placement wires, not a flat timing of routed levels")
    found = {}
    for session in data.get("sessions", []):
        if session.get("mode") != "func":
            continue
        for entry in session.get("classes", []):
            if entry.get("cls") in FLAT_CLASSES:
                found[(session["corner"], entry["check"], entry["cls"], entry["position"])] = entry
    return found


def check_flat(report, args):
    name = "port slacks of the timing models in the top against flat timing"
    try:
        crossings = flat_crossings(args.flat_timing)
    except CannotRun as error:
        report.error("liberty", name, str(error))
        return
    spefs = {corner_of(path, ".spef"): path for path in args.top_spef}
    sdc = [path for path in args.sdc if os.path.basename(path) == f"{TOP}_func.sdc"]
    lib_paths = {corner_of(path, ".lib"): path for path in args.lib}
    missing = [what for what, ok in (("the top netlist", args.top_netlist), ("the top SDC of mode func", sdc),
                                     ("the top SPEF at slow and fast", "slow" in spefs and "fast" in spefs),
                                     ("the slow and fast models", "slow" in lib_paths and "fast" in lib_paths)) if not ok]
    if missing:
        report.error("liberty", name, "no " + ", ".join(missing))
        return
    folder = os.path.abspath(args.work) if args.work else tempfile.mkdtemp(prefix="check_handoff_")
    os.makedirs(folder, exist_ok=True)
    sessions = []
    for corner, check, delay in FLAT_CHECKS:
        script = os.path.join(folder, f"{corner}.tcl")
        results = os.path.join(folder, f"{corner}.txt")
        with open(script, "w") as out:
            values = {"repository": REPOSITORY, "corner": corner, "macros": " ".join(KIT_MACROS),
                      "model": os.path.abspath(lib_paths[corner]), "top": TOP,
                      "netlist": os.path.abspath(args.top_netlist), "spef": os.path.abspath(spefs[corner]),
                      "sdc": os.path.abspath(sdc[0]), "results": results, "delay": delay, "partition": PARTITION}
            out.write(re.sub(r"@(\w+)@", lambda match: values[match.group(1)], FLAT_SESSION))
        log = open(os.path.join(folder, f"{corner}.log"), "w")
        command = ["sta", "-no_init", "-threads", "1", "-exit", script]
        sessions.append((corner, check, results, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    measured = {}
    for corner, check, results, log, process in sessions:
        code = process.wait()
        log.close()
        ended = "check_handoff: done" in read_text(log.name)
        if code or not ended or not os.path.isfile(results):
            report.error("liberty", name, f"the {corner} session stopped (code {code}), see {log.name}")
            return
        for number, line in enumerate(read_text(results).splitlines(), 1):
            words = line.split()
            if len(words) == 2:
                report.error("liberty", name, f"{results}:{number}: no {words[0]} path at {words[1]}")
                return
            if len(words) != 5:
                report.error("liberty", name, f"{results}:{number}: cannot parse '{line}'")
                return
            measured[(corner, check, words[0], words[1])] = (float(words[2]), words[3], words[4])
    faults = []
    rows = []
    for key, (slack, start, end) in sorted(measured.items()):
        flat = crossings.get(key)
        if flat is None:
            faults.append(f"{' '.join(key)}: not in {args.flat_timing}")
            continue
        difference = slack - flat["slack"]
        outside = abs(difference) > FLAT_TOLERANCE
        faults += [" ".join(key)] if outside else []
        rows.append(f"{'OUTSIDE ' if outside else ''}{key[0]} {key[1]} {key[2]} {key[3]}: model {slack:.3f}, "
                    f"flat {flat['slack']:.3f}, difference {difference:+.3f} ns ({start} -> {end})")
    report.verdict("liberty", name, bool(rows) and not faults,
                   f"{len(rows)} crossings compared, tolerance {FLAT_TOLERANCE} ns, {len(faults)} outside or missing "
                   f"(sessions in {folder})", rows + [fault for fault in faults if "not in" in fault], show_all=True)


# Netlist and SPEF

def read_spef_nets(path):
    """Header units and the names of the detailed nets"""
    header, names, nets = {}, {}, set()
    section = "header"
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) != 3:
                        raise CannotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
                    token = words[1]
                    if token.startswith("*") and token[1:].isdigit():
                        if token[1:] not in names:
                            raise CannotRun(f"{path}:{number}: name map has no {token}")
                        token = names[token[1:]]
                    nets.add(re.sub(r"\\(.)", r"\1", token))
                    section = "nets"
                elif section == "nets":
                    continue
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                    section = "ports"
                elif section == "names" and line.startswith("*"):
                    words = line.split()
                    if len(words) != 2:
                        raise CannotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
                    names[words[0][1:]] = words[1]
                elif section == "header" and line.startswith("*"):
                    key, _, value = line.strip().partition(" ")
                    header[key[1:]] = value.strip()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    return header, nets


UNITS = {"T_UNIT": {"NS", "PS"}, "C_UNIT": {"PF", "FF"}, "R_UNIT": {"OHM", "KOHM"}, "L_UNIT": {"HENRY", "MH", "UH"}}


def check_parasitics(views, level):
    report = views.report
    section = "parasitics"
    netlist = views.netlist(section) if level == PARTITION else views.top_netlist(section)
    paths = views.args.spef if level == PARTITION else views.args.top_spef
    spefs = by_corner(report, section, paths, ".spef", f"{level} SPEF")
    if netlist is None:
        report.error(section, f"{level} nets against the SPEF", "the netlist could not be read")
        return
    groups = netlist.groups()
    for corner, path in sorted(spefs.items()):
        try:
            header, nets = read_spef_nets(path)
        except CannotRun as error:
            report.error(section, f"{level} SPEF {corner}", str(error))
            continue
        units = {}
        faults = []
        for key, allowed in UNITS.items():
            words = header.get(key, "").split()
            if len(words) != 2 or words[1].upper() not in allowed or not re.fullmatch(r"\d+(\.\d+)?", words[0]):
                faults.append(f"*{key} '{header.get(key, '')}' does not parse")
            else:
                units[key] = (float(words[0]), words[1].upper())
        design = header.get("DESIGN", "").strip('"')
        if design != level:
            faults.append(f"*DESIGN is '{design}'")
        if "C_UNIT" in units and units["C_UNIT"] != (CAP_SCALE[corner], "PF"):
            faults.append(f"*C_UNIT {units['C_UNIT'][0]:g} {units['C_UNIT'][1]} where the {corner} corner has "
                          f"{CAP_SCALE[corner]:g} PF")
        report.verdict(section, f"{level} SPEF {corner} header", not faults,
                       ", ".join(f"{key} {value:g} {unit}" for key, (value, unit) in units.items()) or "no units", faults)

        # A net that only drives or only loads has no wire, so it may have no D_NET
        driven = [names for names, count in groups.values() if count >= 2]
        missing = sorted(names[0] for names in driven if not any(name in nets for name in names))
        lone = sum(1 for names, count in groups.values() if count < 2 and not any(name in nets for name in names))
        foreign = sorted(name for name in nets if name not in netlist.nets)
        report.verdict(section, f"every {level} net with two or more connections is a D_NET of the {corner} SPEF",
                       not missing and not foreign,
                       f"{len(groups)} nets, {len(driven)} with two or more connections, {len(missing)} of them missing; "
                       f"{lone} with one connection or none and no D_NET; {len(nets)} D_NETs, {len(foreign)} not in "
                       "the netlist", missing + [f"D_NET {name} is not in the netlist" for name in foreign])


# Top level assembly

def check_assembly(views):
    report, args = views.report, views.args
    top_netlist = views.top_netlist("assembly")
    layers = views.layers("assembly")
    layout = views.top_gds("assembly")
    if layout is None or layers is None:
        report.error("assembly", "top GDS against the top netlist and the partition GDS", "an input could not be read")
        return
    cell = layout.cell(TOP)
    tops = [top.name for top in layout.top_cells()]
    report.verdict("assembly", f"the top GDS has the one top cell {TOP}", cell is not None and tops == [TOP],
                   f"top cells {' '.join(tops)}")
    if cell is None:
        return
    dbu = layout.dbu
    box = cell.bbox()
    gds_box = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    if args.top_die_def:
        die = report.run("assembly", "top DEF die read", lambda: read_die(args.top_die_def), box_text)
        if die:
            report.verdict("assembly", "top GDS bounding box equals the DEF die", all(near(a, b) for a, b in zip(gds_box, die)),
                           f"GDS {box_text(gds_box)}, DEF {box_text(die)}")
    else:
        report.skip("top GDS bounding box against the DEF die (no --top-def given)")

    if top_netlist is None:
        report.error("assembly", "top ports against the top GDS labels", "the top netlist could not be read")
    else:
        _, labels = gds_pins(layout, cell, *layers)
        missing = [name for name in top_netlist.ports if name not in labels]
        extra = [name for name in labels if name not in top_netlist.ports and name not in ("VDD", "VSS")]
        report.verdict("assembly", "every top netlist port has a pin label in the top GDS, and every signal label a port",
                       not missing and not extra, f"{len(top_netlist.ports)} ports, {len(missing)} without a label, "
                       f"{len(extra)} labels without a port", missing + extra)

    # The partition inside the top is the partition GDS of the hand-off
    placed = [instance for instance in cell.each_inst() if instance.cell.name == PARTITION]
    expected = top_netlist.instances.get(PARTITION) if top_netlist else None
    report.verdict("assembly", f"the top GDS places {PARTITION} as often as the top netlist", expected is not None
                   and len(placed) == expected, f"{len(placed)} in the GDS, {expected} in the netlist")
    partition = views.gds("assembly")
    inner = layout.cell(PARTITION)
    if partition is None or inner is None or partition.cell(PARTITION) is None:
        report.error("assembly", f"{PARTITION} in the top GDS against the partition GDS", "a cell is missing")
        return
    own = partition.cell(PARTITION)

    def shapes(layout, cell):
        counts = {}
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                info = layout.get_info(index)
                counts[(info.layer, info.datatype)] = count
        return counts, cell.child_instances(), cell.bbox().to_s()
    inner_counts, inner_children, inner_box = shapes(layout, inner)
    own_counts, own_children, own_box = shapes(partition, own)
    faults = [f"{layer}/{datatype}: {inner_counts.get((layer, datatype), 0)} shapes in the top, "
              f"{own_counts.get((layer, datatype), 0)} in the partition GDS"
              for layer, datatype in sorted(set(inner_counts) | set(own_counts))
              if inner_counts.get((layer, datatype)) != own_counts.get((layer, datatype))]
    if inner_children != own_children:
        faults.append(f"{inner_children} instances in the top's copy, {own_children} in the partition GDS")
    if inner_box != own_box:
        faults.append(f"bounding box {inner_box} in the top, {own_box} in the partition GDS")
    report.verdict("assembly", f"{PARTITION} in the top GDS has the partition GDS's shapes per layer, instances "
                   "and bounding box", not faults, f"{len(own_counts)} layers, {own_children} instances", faults)


# Constraints

def check_constraints(views):
    report, args = views.report, views.args
    found = {}
    for path in args.sdc:
        match = re.fullmatch(rf"({PARTITION}|{TOP})_({'|'.join(MODES)})\.sdc", os.path.basename(path))
        if not match:
            report.error("constraints", f"SDC {path}", "the name is not LEVEL_MODE.sdc")
            continue
        found[match.groups()] = path
    for level in (PARTITION, TOP):
        for mode in MODES:
            name = f"{level} SDC of mode {mode}"
            if (level, mode) not in found:
                report.error("constraints", name, "not given")
                continue
            path = found[(level, mode)]
            try:
                text = read_text(path)
            except CannotRun as error:
                report.error("constraints", name, str(error))
                continue
            lines = [line.split("#")[0].strip() for line in text.splitlines()]
            modes = [line.split()[2] for line in lines if re.fullmatch(r"set (::)?sdc_mode \S+", line)]
            clocks = set(re.findall(r"^create_clock\s.*-name\s+(\S+)", text, re.M))
            faults = []
            if modes != [mode]:
                faults.append(f"sets the mode {' '.join(modes) or 'nowhere'}")
            faults += [f"creates no clock {clock}" for clock in CLOCKS[level] if clock not in clocks]
            # A file that the SDC sources must be where the receiving team times it
            sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
            report.verdict("constraints", name, not faults, f"mode {' '.join(modes) or '-'}, clocks {' '.join(sorted(clocks))}"
                           + (f", sources {' '.join(sourced)}" if sourced else ""), faults)


# Inputs

class Views:
    """Each input is read once, where a check first needs it, and one that cannot be read is an ERROR there"""

    def __init__(self, args, report):
        self.args = args
        self.report = report
        self.loaded = {}

    def load(self, key, section, name, action, describe):
        if key not in self.loaded:
            self.loaded[key] = self.report.run(section, name, action, describe)
        return self.loaded[key]

    def lef(self, section):
        path = self.args.lef
        return self.load("lef", section, "LEF abstract read", lambda: Lef(path),
                         lambda lef: f"macro {lef.macro}, {lef.size[0]:g} x {lef.size[1]:g} um, {len(lef.pins)} pins")

    def layers(self, section):
        path = self.args.map
        return self.load("layers", section, "stream layer map read", lambda: read_layer_map(path),
                         lambda layers: f"{len(layers[0])} pin layers, {len(layers[1])} label layers ({path})")

    def gds(self, section):
        return self.load("gds", section, "partition GDS read", lambda: load_gds(self.args.gds),
                         lambda layout: f"{layout.cells()} cells")

    def top_gds(self, section):
        return self.load("top_gds", section, "top GDS read", lambda: load_gds(self.args.top_gds),
                         lambda layout: f"{layout.cells()} cells")

    def netlist(self, section):
        return self.load("netlist", section, "partition netlist read", lambda: Netlist(self.args.netlist, PARTITION),
                         self.describe_netlist)

    def top_netlist(self, section):
        return self.load("top_netlist", section, "top netlist read", lambda: Netlist(self.args.top_netlist, TOP),
                         self.describe_netlist)

    @staticmethod
    def describe_netlist(netlist):
        return f"{len(netlist.ports)} ports, {len(netlist.nets)} nets, {sum(netlist.instances.values())} instances"

    def libraries(self, section):
        if "libraries" not in self.loaded:
            found = {}
            for corner, path in by_corner(self.report, section, self.args.lib, ".lib", "timing model").items():
                found[corner] = self.report.run(section, f"{corner} timing model read", lambda: Liberty(path),
                                                lambda library: library.library["names"][0])
            self.loaded["libraries"] = {corner: library for corner, library in found.items() if library is not None}
        return self.loaded["libraries"]


# Report

class Report:
    def __init__(self):
        self.results = []
        self.skipped = []
        self.notes = []

    def verdict(self, section, name, ok, detail, items=(), show_all=False):
        self.results.append(("PASS" if ok else "FAIL", section, name, detail, list(items) if (show_all or not ok) else []))

    def error(self, section, name, detail):
        self.results.append(("ERROR", section, name, detail, []))

    def skip(self, text):
        self.skipped.append(text)

    def note(self, section, text):
        self.notes.append((section, text))

    def run(self, section, name, action, describe):
        """An input that a check reads; one that fails to load is an ERROR"""
        try:
            value = action()
        except CannotRun as error:
            self.error(section, name, str(error))
            return None
        self.results.append(("PASS", section, name, describe(value), []))
        return value

    def write(self, path, inputs, sections):
        lines = ["Hand-off check of beam_quad and wheatear_mbg, written by scripts/check_handoff.py", "", "Inputs"]
        for key, value in inputs:
            lines.append(f"  {key:12s} {value}")
        lines += ["", "Results"]
        for status, section, name, detail, items in self.results:
            lines.append(f"{status:5s} {section:11s} {name}: {detail}")
            lines += [f"        {item}" for item in items[:20]]
            if len(items) > 20:
                lines.append(f"        and {len(items) - 20} more")
        if self.notes:
            lines += ["", "Notes"] + [f"  {section}: {text}" for section, text in self.notes]
        lines += ["", "Not checked"]
        lines += [f"  section {section} (not asked for with --only)" for section in SECTIONS if section not in sections]
        lines += [f"  {text}" for text in self.skipped]
        lines += ["  the bus plan (flow/handoff.mk copies it, and stops when it is missing)",
                  "  whether each SDC reads without an unmatched object in a timing session (sign-off reads them)",
                  "  layout rules and connectivity of either GDS (sign-off's DRC and LVS)"]
        counts = collections.Counter(status for status, *_ in self.results)
        lines += ["", f"{counts['PASS']} passed, {counts['FAIL'] + counts['ERROR']} failed "
                  f"({counts['ERROR']} could not run)"]
        text = "\n".join(lines) + "\n"
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as out:
            out.write(text)
        return text, counts


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of beam_quad and wheatear_mbg")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="die_def", help="partition DEF, whose die the LEF outline must equal")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map"),
                        help="stream layer map of the GDS")
    parser.add_argument("--netlist")
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--spef", nargs="+", default=[])
    parser.add_argument("--top-gds")
    parser.add_argument("--top-def", dest="top_die_def")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", nargs="+", default=[])
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--flat-timing", help="flat_timing.json of the same levels, for the port slack comparison")
    parser.add_argument("--work", help="folder for the timing sessions of the flat comparison (default: a new temporary one)")
    parser.add_argument("--only", help="comma-separated sections: " + ",".join(SECTIONS))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sections = SECTIONS if not args.only else args.only.split(",")
    unknown = [section for section in sections if section not in SECTIONS]
    if unknown:
        parser.error(f"unknown section {' '.join(unknown)}")

    report = Report()
    views = Views(args, report)
    checks = {"abstract": [check_abstract], "ports": [check_ports], "liberty": [check_liberty],
              "parasitics": [lambda views: check_parasitics(views, PARTITION), lambda views: check_parasitics(views, TOP)],
              "assembly": [check_assembly], "constraints": [check_constraints]}
    for section in sections:
        for check in checks[section]:
            # A fault of this script stops its section and counts as a check that could not run
            try:
                check(views)
            except Exception as error:
                report.error(section, "section stopped", f"{type(error).__name__}: {error}")

    inputs = [("lef", args.lef), ("gds", args.gds), ("def", args.die_def), ("map", args.map), ("netlist", args.netlist),
              ("lib", " ".join(args.lib)), ("spef", " ".join(args.spef)), ("top gds", args.top_gds),
              ("top def", args.top_die_def), ("top netlist", args.top_netlist), ("top spef", " ".join(args.top_spef)),
              ("sdc", " ".join(args.sdc)), ("flat timing", args.flat_timing)]
    text, counts = report.write(args.report, [(key, value) for key, value in inputs if value], sections)
    print(text, end="")
    sys.exit(2 if counts["ERROR"] else 1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    main()
