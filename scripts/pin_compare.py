import argparse
import os
import re
import sys
from fractions import Fraction

# DEF orientation of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
TOKEN = re.compile(r'"[^"]*"|\S+')


class PinError(Exception):
    pass


class Shape:
    def __init__(self, layer, kind, points):
        self.layer = layer
        self.kind = kind
        self.points = tuple(points)
        xs = [x for x, _ in self.points]
        ys = [y for _, y in self.points]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        if kind == "rect":
            self.points = ((self.box[0], self.box[1]), (self.box[2], self.box[3]))

    def key(self):
        return (self.layer, self.kind, self.points)

    def shift(self, x, y):
        self.points = tuple((point_x + x, point_y + y) for point_x, point_y in self.points)
        self.box = (self.box[0] + x, self.box[1] + y, self.box[2] + x, self.box[3] + y)

    def size(self):
        return (self.box[2] - self.box[0], self.box[3] - self.box[1])


class Pin:
    def __init__(self, name, where):
        self.name = name
        self.where = where
        self.direction = None
        self.shapes = []

    def key(self):
        return sorted(shape.key() for shape in self.shapes)

    def box(self):
        corners = list(zip(*(shape.box for shape in self.shapes)))
        return (min(corners[0]), min(corners[1]), max(corners[2]), max(corners[3]))

    def centre(self):
        box = self.box()
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.die = None
        self.origin = (0, 0)
        self.pins = {}


class Tokens:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self):
        return None if self.done() else self.tokens[self.index][0]

    def where(self):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        return f"{self.path}:{line}"

    def next(self):
        if self.done():
            raise PinError(f"{self.where()}: statement ends early")
        self.index += 1
        return self.tokens[self.index - 1][0]

    def expect(self, word):
        found = self.next()
        if found != word:
            self.index -= 1
            raise PinError(f"{self.where()}: '{word}' expected, '{found}' found")

    def integer(self):
        word = self.next()
        if not re.fullmatch(r"-?\d+", word):
            self.index -= 1
            raise PinError(f"{self.where()}: integer expected, '{word}' found")
        return int(word)

    def point(self):
        self.expect("(")
        x = self.integer()
        y = self.integer()
        self.expect(")")
        return x, y


def check_ending(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        tail = handle.read().decode(errors="replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        raise PinError(f"{path}: does not end with END DESIGN, so it may be cut short")


def read_def(path):
    if not os.path.isfile(path):
        raise PinError(f"{path}: no such file")
    check_ending(path)
    layout = Layout(path)
    units = None
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            if not line.startswith(("DESIGN", "UNITS", "DIEAREA", "PINS")):
                continue
            words = line.split()
            if words[0] == "DESIGN" and layout.design is None:
                if len(words) != 3 or words[2] != ";":
                    raise PinError(f"{path}:{number}: can't read the DESIGN line")
                layout.design = words[1]
            elif words[0] == "UNITS" and units is None:
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                    raise PinError(f"{path}:{number}: can't read the UNITS line")
                units = int(words[3])
            elif words[0] == "DIEAREA" and layout.die is None:
                if units is None:
                    raise PinError(f"{path}:{number}: DIEAREA comes before UNITS")
                points = Tokens([(word, number) for word in words[1:-1]], path)
                corners = []
                while not points.done():
                    corners.append(points.point())
                if words[-1] != ";" or len(corners) < 2:
                    raise PinError(f"{path}:{number}: can't read the DIEAREA line")
                layout.die = Shape("die", "polygon", [(Fraction(x, units), Fraction(y, units)) for x, y in corners]).box
            elif words[0] == "PINS":
                if units is None or layout.die is None or layout.design is None:
                    raise PinError(f"{path}:{number}: PINS comes before DESIGN, UNITS or DIEAREA")
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise PinError(f"{path}:{number}: can't read the PINS line")
                read_pins(handle, number, path, units, layout)
                if len(layout.pins) != int(words[1]):
                    raise PinError(f"{path}:{number}: PINS gives {words[1]} pins, the section holds {len(layout.pins)}")
                return layout
    raise PinError(f"{path}: no PINS section")


def read_pins(handle, number, path, units, layout):
    tokens = []
    for line in handle:
        number += 1
        words = TOKEN.findall(line)
        if words[:2] == ["END", "PINS"]:
            if tokens or len(words) != 2:
                raise PinError(f"{path}:{number}: END PINS inside a pin")
            return
        for word in words:
            if word.startswith("#"):
                break
            if word == ";":
                pin = parse_pin(Tokens(tokens, path), units)
                if pin.name in layout.pins:
                    raise PinError(f"{pin.where}: pin {pin.name} is given twice")
                layout.pins[pin.name] = pin
                tokens = []
            else:
                tokens.append((word, number))
    raise PinError(f"{path}: no END PINS")


def parse_pin(stream, units):
    if not stream.tokens:
        raise PinError(f"{stream.path}: empty statement in PINS")
    stream.expect("-")
    pin = Pin(stream.next(), stream.where())
    ports = []
    shapes = None
    while not stream.done():
        stream.expect("+")
        key = stream.next()
        if key == "NET":
            stream.next()
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin.direction = stream.next()
            if pin.direction not in DIRECTIONS:
                raise PinError(f"{stream.where()}: unknown direction {pin.direction}")
        elif key in ("USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            stream.next()
        elif key.startswith("ANTENNA"):
            while stream.peek() not in ("+", None):
                stream.next()
        elif key == "PORT":
            shapes = []
            ports.append([shapes, None])
        elif key in ("LAYER", "POLYGON", "VIA"):
            if shapes is None:
                shapes = []
                ports.append([shapes, None])
            if ports[-1][1] is not None:
                raise PinError(f"{stream.where()}: pin {pin.name} has a shape after its placement")
            shapes.append(parse_shape(stream, key))
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports:
                raise PinError(f"{stream.where()}: pin {pin.name} is placed without a shape")
            point = stream.point()
            orientation = stream.next()
            if orientation not in ORIENTATIONS:
                raise PinError(f"{stream.where()}: unknown orientation {orientation}")
            ports[-1][1] = (point, orientation)
        else:
            raise PinError(f"{stream.where()}: unknown pin attribute {key}")

    if not ports:
        raise PinError(f"{pin.where}: pin {pin.name} has no shape")
    for port_shapes, placement in ports:
        if placement is None:
            raise PinError(f"{pin.where}: pin {pin.name} is not placed")
        if not port_shapes:
            raise PinError(f"{pin.where}: pin {pin.name} has a port without a shape")
        (origin_x, origin_y), orientation = placement
        turn = ORIENTATIONS[orientation]
        for layer, kind, points in port_shapes:
            moved = []
            for x, y in points:
                x, y = turn(x, y)
                moved.append((Fraction(origin_x + x, units), Fraction(origin_y + y, units)))
            pin.shapes.append(Shape(layer, kind, moved))
    return pin


def parse_shape(stream, kind):
    layer = stream.next()
    if stream.peek() == "MASK":
        stream.next()
        stream.integer()
    if kind == "VIA":
        return (layer, "via", [stream.point()])
    if stream.peek() in ("SPACING", "DESIGNRULEWIDTH"):
        stream.next()
        stream.integer()
    points = [stream.point(), stream.point()]
    if kind == "POLYGON":
        while stream.peek() == "(":
            points.append(stream.point())
        if len(points) < 3:
            raise PinError(f"{stream.where()}: polygon of {len(points)} points")
        return (layer, "polygon", points)
    return (layer, "rect", points)


class LefReader:
    def __init__(self, path):
        self.path = path
        self.line = 0
        self.words = self.read_words()

    def read_words(self):
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                for word in TOKEN.findall(line):
                    if word.startswith("#"):
                        break
                    yield word, number

    def next(self, default=None):
        try:
            word, self.line = next(self.words)
        except StopIteration:
            if default is not None:
                return default
            raise PinError(f"{self.path}: ends early") from None
        return word

    def where(self):
        return f"{self.path}:{self.line}"

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def number(self, word):
        if not re.fullmatch(r"-?\d+(\.\d+)?", word):
            raise PinError(f"{self.where()}: number expected, '{word}' found")
        return Fraction(word)

    def close(self, name):
        found = self.next()
        if found != name:
            raise PinError(f"{self.where()}: END {name} expected, END {found} found")

    def skip_block(self, name):
        previous = None
        while True:
            word = self.next()
            if previous == "END" and word == name:
                return
            previous = word

    def skip_statements(self):
        while True:
            word = self.next()
            if word == "END":
                return
            self.statement(word)


# statements of a LEF file, macro or pin that carry nothing the comparison needs
LEF_TOP_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE")
LEF_MACRO_SKIPPED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY")
LEF_PIN_SKIPPED = ("USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                   "PROPERTY")


def read_lef(path, macro):
    if not os.path.isfile(path):
        raise PinError(f"{path}: no such file")
    reader = LefReader(path)
    found = None
    while True:
        word = reader.next(default="END_OF_FILE")
        if word == "END_OF_FILE":
            break
        if word in LEF_TOP_SKIPPED:
            reader.statement(word)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "SITE":
            reader.skip_block(reader.next())
        elif word == "MACRO":
            layout = read_macro(reader, reader.next())
            if layout.design == macro:
                found = layout
        elif word == "END":
            reader.close("LIBRARY")
            break
        else:
            raise PinError(f"{reader.where()}: can't read '{word}'")
    if found is None:
        raise PinError(f"{path}: no macro {macro}")
    return found


def read_macro(reader, name):
    layout = Layout(reader.path)
    layout.design = name
    while True:
        word = reader.next()
        if word == "END":
            reader.close(name)
            if layout.die is None:
                raise PinError(f"{reader.where()}: macro {name} has no SIZE")
            return layout
        if word in LEF_MACRO_SKIPPED:
            reader.statement(word)
        elif word == "ORIGIN":
            words = reader.statement(word)
            if len(words) != 3:
                raise PinError(f"{reader.where()}: can't read the ORIGIN of {name}")
            layout.origin = (reader.number(words[1]), reader.number(words[2]))
        elif word == "SIZE":
            words = reader.statement(word)
            if len(words) != 4 or words[2] != "BY":
                raise PinError(f"{reader.where()}: can't read the SIZE of {name}")
            layout.die = (0, 0, reader.number(words[1]), reader.number(words[3]))
        elif word == "PIN":
            where = reader.where()
            pin = read_lef_pin(reader, reader.next(), where)
            if pin.name in layout.pins:
                raise PinError(f"{where}: pin {pin.name} is given twice")
            layout.pins[pin.name] = pin
        elif word in ("OBS", "DENSITY"):
            reader.skip_statements()
        else:
            raise PinError(f"{reader.where()}: can't read '{word}' in macro {name}")


def read_lef_pin(reader, name, where):
    pin = Pin(name, where)
    while True:
        word = reader.next()
        if word == "END":
            reader.close(name)
            if not pin.shapes:
                raise PinError(f"{where}: pin {name} has no shape")
            return pin
        if word in LEF_PIN_SKIPPED or word.startswith("ANTENNA"):
            reader.statement(word)
        elif word == "DIRECTION":
            words = reader.statement(word)
            pin.direction = words[1] if len(words) == 2 else None
            if pin.direction not in DIRECTIONS:
                raise PinError(f"{reader.where()}: can't read the direction of {name}")
        elif word == "PORT":
            read_lef_port(reader, pin)
        else:
            raise PinError(f"{reader.where()}: can't read '{word}' in pin {name}")


def read_lef_port(reader, pin):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement(word)
        if words[0] == "CLASS":
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[1:2] == ["MASK"]:
            words = words[:1] + words[3:]
        if "ITERATE" in words:
            raise PinError(f"{reader.where()}: ITERATE in pin {pin.name} is not read")
        if layer is None and words[0] in ("RECT", "POLYGON"):
            raise PinError(f"{reader.where()}: {words[0]} of pin {pin.name} before any LAYER")
        if words[0] == "RECT" and len(words) == 5:
            values = [reader.number(word) for word in words[1:]]
            pin.shapes.append(Shape(layer, "rect", [(values[0], values[1]), (values[2], values[3])]))
        elif words[0] == "POLYGON" and len(words) >= 7 and len(words) % 2:
            values = [reader.number(word) for word in words[1:]]
            pin.shapes.append(Shape(layer, "polygon", list(zip(values[0::2], values[1::2]))))
        elif words[0] == "VIA" and len(words) == 4:
            point = (reader.number(words[1]), reader.number(words[2]))
            pin.shapes.append(Shape(words[3], "via", [point]))
        else:
            raise PinError(f"{reader.where()}: can't read '{' '.join(words)}' in pin {pin.name}")


def differences(base, final):
    found = []
    if base.direction != final.direction:
        found.append("direction")
    if base.key() == final.key():
        return found
    shape_found = []
    if sorted(shape.layer for shape in base.shapes) != sorted(shape.layer for shape in final.shapes):
        shape_found.append("layer")
    if sorted(shape.size() for shape in base.shapes) != sorted(shape.size() for shape in final.shapes):
        shape_found.append("resized")
    if base.centre() != final.centre():
        shape_found.append("moved")
    return found + (shape_found or ["reshaped"])


def microns(value):
    return f"{float(value):.3f}"


def describe(pin):
    if pin is None:
        return ""
    if len(pin.shapes) == 1:
        shape = pin.shapes[0]
        return " ".join([shape.layer] + [microns(value) for value in shape.box])
    layers = "/".join(sorted({shape.layer for shape in pin.shapes}))
    return f"{layers} {len(pin.shapes)} shapes in " + " ".join(microns(value) for value in pin.box())


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(level, base, final, rows):
    failures = 0
    counts = {"kept": 0, "added": 0, "changed": 0, "removed": 0}
    for name in sorted(set(base.pins) | set(final.pins), key=natural):
        old = base.pins.get(name)
        new = final.pins.get(name)
        if new is None:
            status = "removed"
        elif old is None:
            status = "added"
        else:
            status = ", ".join(differences(old, new)) or "same"
        rows.append((level, name, status, describe(old), describe(new)))
        if status == "same":
            counts["kept"] += 1
            continue
        counts[status if status in counts else "changed"] += 1
        print(f"pins: {level}: {name} {status}: base {describe(old) or '-'}, final {describe(new) or '-'}")
        if status != "added":
            failures += 1
    print(f"FIGURE pins_kept_{level} {counts['kept']} of {len(base.pins)} "
          f"({counts['changed']} changed, {counts['removed']} removed, {counts['added']} added)")
    return failures


def cross_check(level, side, layout, abstract):
    failures = 0
    if abstract.die != (0, 0, layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]):
        print(f"pins: {level}: the {side} LEF's size differs from its DEF's die area")
        failures += 1
    # macro coordinates are taken from the die's lower-left corner
    for pin in abstract.pins.values():
        for shape in pin.shapes:
            shape.shift(layout.die[0] + abstract.origin[0], layout.die[1] + abstract.origin[1])
    for name in sorted(set(layout.pins) | set(abstract.pins), key=natural):
        if name not in abstract.pins:
            found = "missing from the LEF"
        elif name not in layout.pins:
            found = "in the LEF alone"
        else:
            found = ", ".join(differences(layout.pins[name], abstract.pins[name]))
        if found:
            print(f"pins: {level}: {name} {found} ({side} LEF against its DEF)")
            failures += 1
    print(f"pins: {level}: {side} LEF {abstract.path}, {len(abstract.pins)} pins, "
          f"{failures or 'no'} difference{'' if failures == 1 else 's'} from its DEF")
    return failures


def write_table(path, rows, notes):
    header = ("level", "pin", "status", "base", "final")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write("Pin comparison\n==============\n\n")
        for note in notes:
            handle.write(note + "\n\n")
        handle.write("The shapes are in um, as layer and lower-left and upper-right corners.\n\n")
        handle.write(rule + "\n")
        handle.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write(" ".join((text or "-").ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


def parse_levels(groups):
    levels = []
    for group in groups:
        name, *pairs = group
        files = {}
        for pair in pairs:
            key, _, value = pair.partition("=")
            if key not in ("base", "final", "base-lef", "final-lef") or key in files:
                raise PinError(f"level {name}: can't use '{pair}'")
            if value:
                files[key] = value
        for key in ("base", "final"):
            if key not in files:
                raise PinError(f"level {name}: no {key} DEF given")
        if name in [level for level, _ in levels]:
            raise PinError(f"level {name} is given twice")
        levels.append((name, files))
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar=("NAME", "KEY=PATH"), help="base=, final=, base-lef= and final-lef= files of a level")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    if os.path.exists(options.report):
        os.remove(options.report)
    levels = parse_levels(options.level)

    failures = 0
    mismatches = 0
    rows = []
    notes = []
    for level, files in levels:
        base = read_def(files["base"])
        if os.path.isfile(files["final"]) and os.path.samefile(files["base"], files["final"]):
            final = base
            note = (f"{level}: the final DEF is the base DEF itself ({files['base']}), so the base is compared "
                    f"against itself.")
        else:
            final = read_def(files["final"])
            note = f"{level}: base {files['base']} ({base.design}), final {files['final']} ({final.design})."
        print(f"pins: {note}")
        notes.append(note)
        for side, layout in (("base", base), ("final", final)):
            if f"{side}-lef" in files:
                abstract = read_lef(files[f"{side}-lef"], layout.design)
                mismatches += cross_check(level, side, layout, abstract)
                notes.append(f"{level}: the {side} pins were checked against the LEF {files[side + '-lef']}.")
            else:
                print(f"pins: {level}: no {side} LEF given")
        if base.die != final.die:
            print(f"pins: {level}: the die area differs, base {' '.join(map(microns, base.die))}, "
                  f"final {' '.join(map(microns, final.die))}")
            mismatches += 1
        failures += compare(level, base, final, rows)

    write_table(options.report, rows, notes)
    print(f"pins: table of {len(rows)} pins in {options.report}")
    if mismatches:
        print(f"pins: {mismatches} difference{'' if mismatches == 1 else 's'} in the die area or between a LEF and "
              f"its DEF")
    if failures:
        print(f"pins: {failures} base pin{'' if failures == 1 else 's'} moved, changed or removed")
    if failures or mismatches:
        return 1
    print("pins: every base pin is kept")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinError, OSError, UnicodeDecodeError) as error:
        print(f"pins: ERROR {error}")
        sys.exit(1)
