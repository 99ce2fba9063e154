#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();"]+')
EDGES = ("west", "south", "east", "north")
PASS_EXIT = 0
FAIL_EXIT = 1
ERROR_EXIT = 2


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []           # (layer, x1, y1, x2, y2) in um
        self.side = ""

    def is_supply(self):
        return self.special or self.use in ("POWER", "GROUND")

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))

    def centre(self):
        x1, y1, x2, y2 = self.box()
        return (x1 + x2) / 2, (y1 + y2) / 2


class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None            # (x1, y1, x2, y2) in um
        self.pins = {}
        self.order = []


# TOKENS
class Lexer:
    def __init__(self, path):
        self.path = path
        self.file = open(path, encoding="utf-8", errors="replace")
        self.line = 0
        self.pending = []

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line}: {message}")

    def _fill(self):
        while not self.pending:
            text = self.file.readline()
            if not text:
                return False
            self.line += 1
            if "#" in text and '"' not in text:
                text = text.split("#", 1)[0]
            self.pending = TOKEN.findall(text)[::-1]
        return True

    def peek(self):
        return self.pending[-1] if self._fill() else None

    def next(self, what="a token"):
        if not self._fill():
            self.fail(f"file ends where {what} was expected")
        return self.pending.pop()

    def expect(self, word):
        token = self.next(f"'{word}'")
        if token != word:
            self.fail(f"expected '{word}', found '{token}'")

    def statement(self):
        words = []
        while True:
            token = self.next("';'")
            if token == ";":
                return words
            words.append(token)

    # Skips whole lines up to END NAME. Only sections whose content is not read pass here.
    def skip_to_end(self, name):
        rest = self.pending[::-1]
        self.pending = []
        for index in range(len(rest) - 1):
            if rest[index] == "END" and rest[index + 1] == name:
                self.pending = rest[index + 2:][::-1]
                return
        for text in self.file:
            self.line += 1
            words = text.split()
            if len(words) >= 2 and words[0] == "END" and words[1] == name:
                self.pending = TOKEN.findall(" ".join(words[2:]))[::-1]
                return
        self.fail(f"file ends inside {name}")


def number(lexer, token, integer=False):
    try:
        return Fraction(int(token)) if integer else Fraction(token)
    except ValueError:
        lexer.fail(f"expected a number, found '{token}'")


def orient(x, y, orientation):
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}
    return table[orientation]


# DEF
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS"}
DEF_DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
DEF_USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}


def def_point(lexer, dbu, previous=None):
    lexer.expect("(")
    values = []
    for axis in range(2):
        token = lexer.next("a coordinate")
        if token == "*" and previous is not None:
            values.append(previous[axis])
        else:
            values.append(number(lexer, token, integer=True) / dbu)
    lexer.expect(")")
    return tuple(values)


def def_shape_options(lexer):
    while lexer.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        lexer.next()
        number(lexer, lexer.next("a value"))


def read_def(path):
    layout = Layout(path)
    lexer = Lexer(path)
    dbu = None
    while True:
        token = lexer.peek()
        if token is None:
            break
        if token == "PINS":
            if dbu is None or layout.die is None:
                lexer.fail("PINS comes before UNITS and DIEAREA")
            lexer.next()
            words = lexer.statement()
            if len(words) != 1:
                lexer.fail("PINS must give the pin count")
            read_def_pins(lexer, layout, dbu, int(number(lexer, words[0], integer=True)))
            return layout
        if token in DEF_SECTIONS:
            lexer.next()
            lexer.statement()
            lexer.skip_to_end(token)
            continue
        if token == "END":
            break
        line = lexer.line
        words = lexer.statement()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
            dbu = number(lexer, words[3], integer=True)
        elif words and words[0] == "DIEAREA":
            layout.die = def_die(lexer, words[1:], dbu, line)
    raise ParseError(f"{path}: no PINS section")


def def_die(lexer, words, dbu, line):
    if dbu is None:
        lexer.fail("DIEAREA comes before UNITS")
    text = " ".join(words)
    points = [(Fraction(int(x)) / dbu, Fraction(int(y)) / dbu)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if len(points) * 4 != len(words) or len(points) < 2:
        raise ParseError(f"{lexer.path}:{line}: DIEAREA not understood: {text}")
    xs = sorted({point[0] for point in points})
    ys = sorted({point[1] for point in points})
    if len(points) > 2 and (len(xs) != 2 or len(ys) != 2 or len(set(points)) != 4):
        raise ParseError(f"{lexer.path}:{line}: the die is not a rectangle")
    return (xs[0], ys[0], xs[-1], ys[-1])


def read_def_pins(lexer, layout, dbu, declared):
    while True:
        token = lexer.next("a pin or END PINS")
        if token == "END":
            lexer.expect("PINS")
            break
        if token != "-":
            lexer.fail(f"expected '-' to start a pin, found '{token}'")
        pin = Pin(lexer.next("a pin name"), lexer.line)
        ports = []
        while True:
            token = lexer.next("'+' or ';'")
            if token == ";":
                break
            if token != "+":
                lexer.fail(f"pin {pin.name}: expected '+' or ';', found '{token}'")
            key = lexer.next("a pin keyword")
            if key == "PORT" or (not ports and key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
                ports.append({"shapes": [], "place": None})
            if key == "NET":
                lexer.next("a net name")
            elif key == "SPECIAL":
                pin.special = True
            elif key == "DIRECTION":
                pin.direction = lexer.next("a direction")
                if pin.direction not in DEF_DIRECTIONS:
                    lexer.fail(f"pin {pin.name}: unknown direction '{pin.direction}'")
            elif key == "USE":
                pin.use = lexer.next("a use")
                if pin.use not in DEF_USES:
                    lexer.fail(f"pin {pin.name}: unknown use '{pin.use}'")
            elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
                lexer.next("a value")
            elif key.startswith("ANTENNA"):
                number(lexer, lexer.next("a value"))
                if lexer.peek() == "LAYER":
                    lexer.next()
                    lexer.next("a layer")
            elif key == "PORT":
                pass
            elif key == "LAYER":
                layer = lexer.next("a layer")
                def_shape_options(lexer)
                first = def_point(lexer, dbu)
                second = def_point(lexer, dbu)
                ports[-1]["shapes"].append((layer, first, second))
            elif key == "POLYGON":
                layer = lexer.next("a layer")
                def_shape_options(lexer)
                points = [def_point(lexer, dbu)]
                while lexer.peek() == "(":
                    points.append(def_point(lexer, dbu, points[-1]))
                if len(points) < 3:
                    lexer.fail(f"pin {pin.name}: polygon with fewer than three points")
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                ports[-1]["shapes"].append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
            elif key == "VIA":
                via = lexer.next("a via name")
                if lexer.peek() == "MASK":
                    lexer.next()
                    lexer.next("a mask")
                point = def_point(lexer, dbu)
                ports[-1]["shapes"].append(("VIA:" + via, point, point))
            elif key in ("PLACED", "FIXED", "COVER"):
                point = def_point(lexer, dbu)
                orientation = lexer.next("an orientation")
                if orientation not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    lexer.fail(f"pin {pin.name}: unknown orientation '{orientation}'")
                if ports[-1]["place"] is not None:
                    lexer.fail(f"pin {pin.name}: a port placed twice")
                ports[-1]["place"] = (point, orientation)
            else:
                lexer.fail(f"pin {pin.name}: unknown pin keyword '{key}'")

        for port in ports:
            if port["place"] is None:
                raise ParseError(f"{layout.path}:{pin.line}: pin {pin.name} has a port without placement")
            if not port["shapes"]:
                raise ParseError(f"{layout.path}:{pin.line}: pin {pin.name} has a port without shapes")
            (origin_x, origin_y), orientation = port["place"]
            for layer, first, second in port["shapes"]:
                x1, y1 = orient(*first, orientation)
                x2, y2 = orient(*second, orientation)
                pin.shapes.append((layer, origin_x + min(x1, x2), origin_y + min(y1, y2),
                                   origin_x + max(x1, x2), origin_y + max(y1, y2)))
        add_pin(layout, pin)

    if len(layout.pins) != declared:
        raise ParseError(f"{layout.path}: PINS declares {declared} pins, {len(layout.pins)} were read")


def add_pin(layout, pin):
    if not pin.shapes:
        raise ParseError(f"{layout.path}:{pin.line}: pin {pin.name} has no shape (unplaced)")
    if pin.name in layout.pins:
        raise ParseError(f"{layout.path}:{pin.line}: pin {pin.name} appears twice")
    layout.pins[pin.name] = pin
    layout.order.append(pin.name)


# LEF
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK"}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}


def read_lef(path):
    lexer = Lexer(path)
    macros = []
    while True:
        token = lexer.next("a LEF statement")
        if token in LEF_STATEMENTS:
            lexer.statement()
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            lexer.skip_to_end(token)
        elif token in LEF_BLOCKS:
            lexer.skip_to_end(lexer.next("a name"))
        elif token == "MACRO":
            macros.append(read_lef_macro(lexer, lexer.next("a macro name")))
        elif token == "END":
            lexer.expect("LIBRARY")
            break
        else:
            lexer.fail(f"unknown LEF statement '{token}'")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, the comparison needs exactly one")
    return macros[0]


def read_lef_macro(lexer, name):
    layout = Layout(lexer.path)
    origin = (Fraction(0), Fraction(0))
    pins = []
    while True:
        token = lexer.next(f"END {name}")
        if token in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "PROPERTY", "FIXEDMASK"):
            lexer.statement()
        elif token == "ORIGIN":
            words = lexer.statement()
            if len(words) != 2:
                lexer.fail("ORIGIN needs two values")
            origin = (number(lexer, words[0]), number(lexer, words[1]))
        elif token == "SIZE":
            words = lexer.statement()
            if len(words) != 3 or words[1] != "BY":
                lexer.fail("SIZE must be 'SIZE width BY height'")
            layout.die = (Fraction(0), Fraction(0), number(lexer, words[0]), number(lexer, words[2]))
        elif token == "PIN":
            pins.append(read_lef_pin(lexer, lexer.next("a pin name")))
        elif token in ("OBS", "DENSITY"):
            while lexer.peek() != "END":
                lexer.statement()
            lexer.next()
        elif token == "END":
            lexer.expect(name)
            break
        else:
            lexer.fail(f"macro {name}: unknown statement '{token}'")
    if layout.die is None:
        raise ParseError(f"{lexer.path}: macro {name} has no SIZE")
    for pin in pins:
        pin.shapes = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                      for layer, x1, y1, x2, y2 in pin.shapes]
        add_pin(layout, pin)
    return layout


def read_lef_pin(lexer, name):
    pin = Pin(name, lexer.line)
    while True:
        token = lexer.next(f"END {name}")
        if token == "DIRECTION":
            words = lexer.statement()
            pin.direction = words[0] if words else ""
        elif token == "USE":
            words = lexer.statement()
            pin.use = words[0] if words else ""
        elif token in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                       "MUSTJOIN", "PROPERTY") or token.startswith("ANTENNA"):
            lexer.statement()
        elif token == "PORT":
            read_lef_port(lexer, pin)
        elif token == "END":
            lexer.expect(name)
            return pin
        else:
            lexer.fail(f"pin {name}: unknown statement '{token}'")


def read_lef_port(lexer, pin):
    layer = None
    while True:
        token = lexer.next("END of a port")
        if token == "END":
            return
        words = lexer.statement()
        if words and words[0] == "MASK" and token in ("RECT", "POLYGON", "VIA"):
            words = words[2:]
        if token == "CLASS" or token == "WIDTH":
            continue
        if token == "LAYER":
            if not words:
                lexer.fail(f"pin {pin.name}: LAYER without a name")
            layer = words[0]
        elif token == "RECT":
            if layer is None or len(words) != 4:
                lexer.fail(f"pin {pin.name}: RECT needs a layer and four values")
            x1, y1, x2, y2 = (number(lexer, word) for word in words)
            pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif token == "POLYGON":
            if layer is None or len(words) < 6 or len(words) % 2:
                lexer.fail(f"pin {pin.name}: POLYGON needs a layer and at least three points")
            values = [number(lexer, word) for word in words]
            xs, ys = values[0::2], values[1::2]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif token == "VIA":
            if len(words) != 3:
                lexer.fail(f"pin {pin.name}: VIA must be 'VIA x y name'")
            x, y = number(lexer, words[0]), number(lexer, words[1])
            pin.shapes.append(("VIA:" + words[2], x, y, x, y))
        else:
            lexer.fail(f"pin {pin.name}: unknown port statement '{token}'")


# SIDES
# A signal pin belongs to the die edge nearest its shapes. Supply pins are area pins.
def assign_sides(layout):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    for pin in layout.pins.values():
        x1, y1, x2, y2 = pin.box()
        if x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2:
            raise ParseError(f"{layout.path}:{pin.line}: pin {pin.name} lies partly outside the die")
        if pin.is_supply():
            pin.side = "area"
            continue
        distances = {"west": x1 - die_x1, "south": y1 - die_y1, "east": die_x2 - x2, "north": die_y2 - y2}
        nearest = min(distances.values())
        sides = [side for side in EDGES if distances[side] == nearest]
        if len(sides) != 1:
            raise ParseError(f"{layout.path}:{pin.line}: pin {pin.name} is as near the {' and '.join(sides)} edges")
        pin.side = sides[0]


def read_layout(path):
    lower = path.lower()
    if lower.endswith(".def"):
        layout = read_def(path)
    elif lower.endswith(".lef"):
        layout = read_lef(path)
    else:
        raise ParseError(f"{path}: expected a .def or .lef file")
    if not layout.pins:
        raise ParseError(f"{path}: no pins")
    assign_sides(layout)
    return layout


# COMPARISON
def um(value):
    return f"{float(value):.3f}"


def position_key(pin):
    x, y = pin.centre()
    return (x, y) if pin.side in ("south", "north") else (y, x)


def x_ranges(pin):
    return sorted({(shape[0], shape[1], shape[3]) for shape in pin.shapes})


def compare(base, revision):
    failures = []
    notes = []
    rows = []

    listing = sorted(base.pins.values(),
                     key=lambda pin: ((EDGES + ("area",)).index(pin.side), position_key(pin), pin.name))
    for pin in listing:
        other = revision.pins.get(pin.name)
        base_x, base_y = pin.centre()
        if other is None:
            failures.append(f"{pin.side} pin {pin.name} is missing from the revision")
            rows.append((pin.name, pin.side, ",".join(pin.layers()), base_x, base_y, None, None, "missing"))
            continue
        x, y = other.centre()
        result = compare_pin(pin, other, failures, notes)
        rows.append((pin.name, pin.side, ",".join(pin.layers()), base_x, base_y, x, y, result))

    for name in revision.order:
        if name not in base.pins:
            pin = revision.pins[name]
            x, y = pin.centre()
            failures.append(f"{pin.side} pin {name} is not in the base")
            rows.append((name, pin.side, ",".join(pin.layers()), None, None, x, y, "added"))

    check_north_order(base, revision, failures, notes)
    return rows, failures, notes


def compare_pin(pin, other, failures, notes):
    label = f"{'supply' if pin.side == 'area' else pin.side} pin {pin.name}"
    problems = []
    if pin.direction != other.direction or pin.use != other.use:
        problems.append(f"changed direction or use {pin.direction} {pin.use} -> {other.direction} {other.use}")
    if pin.side == "area":
        if pin.layers() != other.layers():
            problems.append(f"changed layer {','.join(pin.layers())} -> {','.join(other.layers())}")
        elif x_ranges(pin) != x_ranges(other):
            problems.append("moved: its shapes no longer span the same x ranges")
        for problem in problems:
            failures.append(f"{label} {problem}")
        if problems:
            return "; ".join(problems)
        return "same" if sorted(pin.shapes) == sorted(other.shapes) else "same columns"

    if pin.side == "north":
        if other.side != "north":
            problems.append(f"moved from the north edge to the {other.side} edge")
        if pin.layers() != other.layers():
            notes.append(f"{label} changed layer {','.join(pin.layers())} -> {','.join(other.layers())}")
        for problem in problems:
            failures.append(f"{label} {problem}")
        if problems:
            return "; ".join(problems)
        return "same" if sorted(pin.shapes) == sorted(other.shapes) else "spread again"

    if other.side != pin.side:
        problems.append(f"moved from the {pin.side} edge to the {other.side} edge")
    if pin.layers() != other.layers():
        problems.append(f"changed layer {','.join(pin.layers())} -> {','.join(other.layers())}")
    base_x, base_y = pin.centre()
    x, y = other.centre()
    if (base_x, base_y) != (x, y):
        problems.append(f"moved by ({um(x - base_x)}, {um(y - base_y)}) um")
    if not problems and sorted(pin.shapes) != sorted(other.shapes):
        problems.append("changed shape")
    for problem in problems:
        failures.append(f"{label} {problem}")
    return "; ".join(problems) or "same"


# North pins keep the base order along the edge: sorted by x, no pin may have a lower base
# rank than a pin west of it. Pins that share an x in the base, or in the revision, may come
# in any order among themselves.
def check_north_order(base, revision, failures, notes):
    base_north = [pin for pin in base.pins.values() if pin.side == "north"]
    positions = {x: index for index, x in enumerate(sorted({pin.centre()[0] for pin in base_north}))}
    rank = {pin.name: positions[pin.centre()[0]] for pin in base_north}
    revised = [revision.pins[pin.name] for pin in base_north
               if pin.name in revision.pins and revision.pins[pin.name].side == "north"]
    revised.sort(key=lambda pin: (pin.centre()[0], rank[pin.name], pin.name))

    west = None                    # (rank, name) of the highest-ranked pin in the groups passed
    group = None
    group_x = None
    for pin in revised:
        x = pin.centre()[0]
        if x != group_x:
            if group is not None and (west is None or group > west):
                west = group
            group_x = x
            group = None
        entry = (rank[pin.name], pin.name)
        if west is not None and entry[0] < west[0]:
            failures.append(f"north pin {pin.name} is out of its base order: it lies east of "
                            f"{west[1]}, which follows it in the base")
        if group is None or entry > group:
            group = entry

    if base_north and revised:
        base_span = (min(pin.box()[0] for pin in base_north), max(pin.box()[2] for pin in base_north))
        span = (min(pin.box()[0] for pin in revised), max(pin.box()[2] for pin in revised))
        if base_span != span:
            notes.append(f"north pins span {um(span[0])} to {um(span[1])} um, "
                         f"against {um(base_span[0])} to {um(base_span[1])} um in the base")


def die_text(layout):
    x1, y1, x2, y2 = layout.die
    return f"{um(x2 - x1)} x {um(y2 - y1)} um"


def main():
    parser = argparse.ArgumentParser(
        description="Compare the pins of a revision's DEF or LEF abstract with the base revision's.")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--failures-only", action="store_true", help="list only the failing pins")
    arguments = parser.parse_args()

    try:
        base = read_layout(arguments.base)
        revision = read_layout(arguments.revision)
    except (ParseError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        print("pin comparison: FAIL, an input could not be read", file=sys.stderr)
        return ERROR_EXIT

    rows, failures, notes = compare(base, revision)

    print(f"base      {arguments.base}: die {die_text(base)}, {len(base.pins)} pins")
    print(f"revision  {arguments.revision}: die {die_text(revision)}, {len(revision.pins)} pins")
    height = base.die[3] - base.die[1]
    print(f"height    {um(revision.die[3] - revision.die[1])} / {um(height)} um = "
          f"{float((revision.die[3] - revision.die[1]) / height):.4f}")
    print()
    print(f"{'pin':32} {'side':6} {'layer':8} {'base x':>11} {'base y':>11} {'revision x':>11} {'revision y':>11}  result")
    for name, side, layer, base_x, base_y, x, y, result in rows:
        if arguments.failures_only and result in ("same", "same columns", "spread again"):
            continue
        columns = [um(value) if value is not None else "-" for value in (base_x, base_y, x, y)]
        print(f"{name:32} {side:6} {layer:8} {columns[0]:>11} {columns[1]:>11} {columns[2]:>11} {columns[3]:>11}  {result}")
    print()
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        count = f"{len(failures)} problem{'s' if len(failures) > 1 else ''}"
        print(f"pin comparison: FAIL, {count} in {len(base.pins)} base pins")
        return FAIL_EXIT
    print(f"pin comparison: PASS, {len(base.pins)} pins, none moved outside the north edge, north order kept")
    return PASS_EXIT


if __name__ == "__main__":
    sys.exit(main())
