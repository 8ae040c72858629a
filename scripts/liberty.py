"""Liberty reader for the block's own timing models: groups, attributes and table look-up."""
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ParseError("unreadable text %r" % gap.strip()[:40])
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ParseError("unreadable text %r" % text[position:].strip()[:40])


def parse(text):
    stream = list(tokens(text))
    index = 0

    def peek():
        if index >= len(stream):
            raise ParseError("file ends inside a group")
        return stream[index]

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError("file ends inside a statement")
        token = stream[index]
        if expected is not None and token != expected:
            raise ParseError("%r where %r belongs, near token %d" % (token, expected, index))
        index += 1
        return token

    def statement(parent):
        name = take()
        token = take()
        if token == ":":
            value = []
            while peek() != ";":
                value.append(unquote(take()))
            take(";")
            parent.attributes[name] = " ".join(value)
            return
        if token != "(":
            raise ParseError("%r after %r" % (token, name))
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if index < len(stream) and stream[index] == "{":
            take("{")
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.complex.setdefault(name, []).append(args)

    top = Group("file", [])
    while index < len(stream):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ParseError("%d library groups" % len(libraries))
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A look-up table with its template's variables, in the library's units."""

    def __init__(self, group, templates):
        template = group.name
        self.variables = []
        indices = {}
        if template != "scalar":
            if template not in templates:
                raise ParseError("table %s names no template" % template)
            self.variables, indices = templates[template]
        indices = dict(indices)
        for number in (1, 2, 3):
            key = "index_%d" % number
            if key in group.complex:
                indices[key] = numbers(" ".join(group.complex[key][0]))
        self.indices = [indices["index_%d" % (k + 1)] for k in range(len(self.variables))]
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if len(self.variables) == 0:
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            self.values = rows[0]
            if len(self.values) != len(self.indices[0]):
                raise ParseError("table of %d values on %d points" % (len(self.values), len(self.indices[0])))
        else:
            self.values = rows
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise ParseError("table shape does not match its indices")

    def lookup(self, **point):
        """Value at the named variables, linear between the points and beyond the edges."""
        if not self.variables:
            return self.values
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ParseError("no value given for %s" % variable)
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    k = 0
    while k < len(index) - 2 and x > index[k + 1]:
        k += 1
    x0, x1 = index[k], index[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


def templates(library):
    found = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes["variable_%d" % k] for k in (1, 2, 3) if "variable_%d" % k in group.attributes]
        indices = {key: numbers(" ".join(args[0])) for key, args in group.complex.items() if key.startswith("index_")}
        found[group.name] = (variables, indices)
    return found


def pins(cell):
    """Every bit pin of a cell, bus members included."""
    found = {}
    for group in cell.children("pin"):
        found[group.name] = group
    for bus in cell.children("bus"):
        for group in bus.children("pin"):
            found[group.name] = group
    return found
