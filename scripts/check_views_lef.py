#!/usr/bin/env python3
"""Abstract LEF of the block against the routed DEF: size, pin shapes, layers and directions."""
# Bad input: make check-views-lef-bad, which moves one pin and widens the macro in a copy of the LEF
import argparse
import collections
import re
import sys

# Pin shapes in DEF turn with the pin's orientation about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def rectangle(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path, macro_name):
    """Size and pins of one macro, in nm."""
    with open(path) as text:
        lines = [re.sub(r"#.*", "", line).strip() for line in text]
    statements = " ".join(lines).replace(";", " ; ").split()
    size = None
    pins = {}
    index = 0
    inside = False
    while index < len(statements):
        word = statements[index]
        if word == "MACRO" and statements[index + 1] == macro_name:
            inside = True
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if word == "END" and statements[index + 1] == macro_name:
            break
        if word == "SIZE":
            if statements[index + 2] != "BY":
                raise ViewError("SIZE statement without BY")
            size = (round(float(statements[index + 1]) * 1000), round(float(statements[index + 3]) * 1000))
            index += 5
        elif word == "ORIGIN":
            if float(statements[index + 1]) != 0 or float(statements[index + 2]) != 0:
                raise ViewError("ORIGIN %s %s is not handled" % tuple(statements[index + 1:index + 3]))
            index += 4
        elif word == "PIN":
            name = statements[index + 1]
            pin = pins.setdefault(name, Pin())
            index = read_lef_pin(statements, index + 2, name, pin)
        elif word == "OBS":
            index = statements.index("END", index) + 1
        else:
            # FOREIGN, CLASS, SYMMETRY, SITE and other macro statements up to their semicolon
            index = statements.index(";", index) + 1
    if not inside:
        raise ViewError("no MACRO %s in %s" % (macro_name, path))
    if size is None:
        raise ViewError("MACRO %s has no SIZE" % macro_name)
    return size, pins


def read_lef_pin(statements, index, name, pin):
    layer = None
    while True:
        word = statements[index]
        if word == "END" and statements[index + 1] == name:
            return index + 2
        if word in ("DIRECTION", "USE", "SHAPE"):
            if word == "DIRECTION":
                pin.direction = statements[index + 1]
            elif word == "USE":
                pin.use = statements[index + 1]
            index += 3
        elif word == "PORT":
            index += 1
        elif word == "END":
            index += 1
        elif word == "CLASS":
            index += 3
        elif word == "LAYER":
            layer = statements[index + 1]
            index = statements.index(";", index) + 1
        elif word == "RECT":
            values = statements[index + 1:statements.index(";", index)]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise ViewError("pin %s: unread RECT %s" % (name, " ".join(values)))
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in values)
            pin.shapes.append(rectangle(layer, x1, y1, x2, y2))
            index = statements.index(";", index) + 1
        else:
            raise ViewError("pin %s: %s is not handled" % (name, word))


def read_def(path):
    """Die area and pins of the routed design, in nm from the die's lower left corner."""
    scale = None
    die = None
    pins = {}
    section = []
    in_pins = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = 1000.0 / float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "PINS":
                    in_pins = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            section.extend(words)
    if scale is None or die is None:
        raise ViewError("%s has no UNITS or DIEAREA" % path)
    if len(die) != 4:
        raise ViewError("DIEAREA of %d points is not handled" % (len(die) // 2))
    if not in_pins:
        raise ViewError("%s has no PINS section" % path)
    origin = (die[0], die[1])
    die_size = (round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))

    statements = " ".join(section).split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError("PINS: unread statement %s" % " ".join(words[:6]))
        name = words[1]
        if name in pins:
            raise ViewError("pin %s is given twice" % name)
        pins[name] = read_def_pin(words[2:], name, origin, scale)
    if len(pins) != declared:
        raise ViewError("PINS declares %d pins and holds %d" % (declared, len(pins)))
    return die_size, pins


def read_def_pin(words, name, origin, scale):
    pin = Pin()
    ports = [[]]
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise ViewError("pin %s: unread word %s" % (name, words[index]))
        key = words[index + 1]
        index += 2
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin.direction = words[index]
            index += 1
        elif key == "USE":
            pin.use = words[index]
            index += 1
        elif key == "PORT":
            if ports[-1]:
                ports.append([])
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = words[index:index + 8]
            if [numbers[0], numbers[3], numbers[4], numbers[7]] != ["(", ")", "(", ")"]:
                raise ViewError("pin %s: unread LAYER shape" % name)
            ports[-1].append(("shape", layer, [int(numbers[k]) for k in (1, 2, 5, 6)]))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise ViewError("pin %s: unread placement" % name)
            ports[-1].append(("place", int(words[index + 1]), int(words[index + 2]), words[index + 4]))
            index += 5
        else:
            raise ViewError("pin %s: + %s is not handled" % (name, key))

    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if len(places) != 1:
            raise ViewError("pin %s: a port with %d placements" % (name, len(places)))
        _, x, y, orientation = places[0]
        if orientation not in ORIENTATIONS:
            raise ViewError("pin %s: orientation %s" % (name, orientation))
        turn = ORIENTATIONS[orientation]
        for item in port:
            if item[0] != "shape":
                continue
            _, layer, (x1, y1, x2, y2) = item
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            corners = [round((value - offset) * scale) for value, offset in
                       ((x + ax, origin[0]), (y + ay, origin[1]), (x + bx, origin[0]), (y + by, origin[1]))]
            pin.shapes.append(rectangle(layer, *corners))
    if not pin.shapes:
        raise ViewError("pin %s has no shape" % name)
    return pin


def differ(lef_shapes, def_shapes, tolerance):
    """The shapes that do not pair up, layer by layer, within the tolerance."""
    if len(lef_shapes) != len(def_shapes):
        return "%d shapes in the LEF, %d in the DEF" % (len(lef_shapes), len(def_shapes))
    for lef_shape, def_shape in zip(sorted(lef_shapes), sorted(def_shapes)):
        if lef_shape[0] != def_shape[0]:
            return "layer %s in the LEF, %s in the DEF" % (lef_shape[0], def_shape[0])
        if any(abs(a - b) > tolerance for a, b in zip(lef_shape[1:], def_shape[1:])):
            return "%s (%s) in the LEF, (%s) in the DEF, nm" % (
                lef_shape[0], " ".join(map(str, lef_shape[1:])), " ".join(map(str, def_shape[1:])))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="honeyguide_dpd")
    parser.add_argument("--tolerance", type=int, default=1, help="nm")
    args = parser.parse_args()

    try:
        lef_size, lef_pins = read_lef(args.lef, args.macro)
        die_size, def_pins = read_def(args.def_file)
    except (OSError, ValueError, IndexError, ViewError) as error:
        print("FAIL views lef: %s" % error)
        return 1

    failures = []
    if any(abs(a - b) > args.tolerance for a, b in zip(lef_size, die_size)):
        failures.append("SIZE %.3f BY %.3f, die %.3f by %.3f um" % (
            lef_size[0] / 1000, lef_size[1] / 1000, die_size[0] / 1000, die_size[1] / 1000))
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append("%s: in the DEF only" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append("%s: in the LEF only" % name)
    layers = collections.Counter()
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if (lef_pin.direction, lef_pin.use) != (def_pin.direction, def_pin.use):
            failures.append("%s: %s %s in the LEF, %s %s in the DEF" % (
                name, lef_pin.direction, lef_pin.use, def_pin.direction, def_pin.use))
        problem = differ(lef_pin.shapes, def_pin.shapes, args.tolerance)
        if problem:
            failures.append("%s: %s" % (name, problem))
        layers.update(shape[0] for shape in def_pin.shapes)

    print("  size %.3f by %.3f um; %d pins, %d shapes (%s)" % (
        die_size[0] / 1000, die_size[1] / 1000, len(def_pins), sum(layers.values()),
        ", ".join("%s %d" % item for item in sorted(layers.items()))))
    for line in failures[:20]:
        print("  " + line)
    if len(failures) > 20:
        print("  ... and %d more" % (len(failures) - 20))
    print("%s views lef: %d differences (tolerance %d nm)" % ("FAIL" if failures else "PASS", len(failures),
                                                              args.tolerance))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
