"""Flat gate-level netlist and Liberty reader shared by the netlist checks."""
import collections
import glob
import gzip
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

Instance = collections.namedtuple("Instance", "master name pins")


class Netlist:
    def __init__(self, top, ports, instances):
        self.top = top
        self.ports = ports
        self.instances = instances

    def net_pins(self):
        """Every net with the (instance, pin) pairs on it."""
        pins = collections.defaultdict(list)
        for instance in self.instances:
            for pin, nets in instance.pins.items():
                for net in nets:
                    pins[net].append((instance, pin))
        return pins


class ParseError(Exception):
    pass


def _statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = []
    for token in TOKEN.findall(text):
        words.append(token)
        if token == ";":
            yield words
            words = []
    if words:
        yield words


def _range(words, at):
    """A leading [msb:lsb], as (msb, lsb, next index), or None."""
    if at < len(words) and words[at] == "[":
        close = words.index("]", at)
        msb, lsb = int(words[at + 1]), int(words[at + 3])
        return msb, lsb, close + 1
    return None


def _expression(words):
    """Nets of a pin's expression, most significant first."""
    nets = []
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("{", "}", ","):
            at += 1
        elif "'" in word:
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", word)
            if not match:
                raise ParseError("constant %s" % word)
            bits = match.group(2).replace("_", "")
            nets += ["1'b" + bit for bit in bits.rjust(int(match.group(1)), "0")]
            at += 1
        elif at + 3 < len(words) and words[at + 1] == "[" and words[at + 3] == "]":
            nets.append("%s[%s]" % (word, words[at + 2]))
            at += 4
        else:
            nets.append(word)
            at += 1
    return nets


def read_netlist(path, top=None):
    """The named module, or the last one in the file, as a Netlist."""
    modules = {}
    name, ports, instances, widths = None, {}, [], {}
    for words in _statements(open(path).read()):
        if words[0] == "endmodule":
            modules[name] = Netlist(name, ports, instances)
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            name, ports, instances, widths = words[1], {}, [], {}
            continue
        if words[0] in DECLARATIONS:
            bounds = _range(words, 1)
            at = bounds[2] if bounds else 1
            for word in words[at:-1]:
                if word == ",":
                    continue
                if bounds:
                    low, high = sorted(bounds[:2])
                    bits = ["%s[%d]" % (word, bit) for bit in range(high, low - 1, -1)]
                    if bounds[0] < bounds[1]:
                        bits.reverse()
                else:
                    bits = [word]
                widths[word] = bits
                if words[0] in ("input", "output", "inout"):
                    for bit in bits:
                        ports[bit] = words[0]
            continue
        if words[0] == "assign":
            raise ParseError("assign statements are not handled: %s" % " ".join(words[:8]))
        if len(words) < 4 or words[2] != "(":
            raise ParseError("unparsed statement: %s" % " ".join(words[:8]))
        master, instance = words[0], words[1]
        pins = {}
        at = 3
        while at < len(words) - 2:
            if words[at] == ".":
                pin = words[at + 1]
                depth, start = 0, at + 2
                for end in range(start, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                nets = []
                for net in _expression(words[start + 1:end]):
                    nets += widths.get(net, [net])
                pins[pin] = nets
                at = end + 1
            else:
                at += 1
        instances.append(Instance(master, instance, pins))
    if name is not None and name not in modules:
        raise ParseError("module %s has no endmodule" % name)
    if not modules:
        raise ParseError("no module in %s" % path)
    return modules[top] if top else modules[name]


class Library:
    """Pin directions and the flip-flops of Liberty files."""

    def __init__(self):
        self.directions = collections.defaultdict(dict)
        self.flops = set()

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*(cell|pin|bus|pg_pin|ff)\s*\(\s*\"?([^\"),]*)", line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell, pin = name, None
                    elif kind in ("pin", "bus"):
                        pin = name
                    elif kind == "pg_pin":
                        pin = None
                    elif kind == "ff" and cell:
                        self.flops.add(cell)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    self.directions[cell].setdefault(pin, match.group(1))

    def is_output(self, master, pin):
        direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            raise ParseError("no direction for %s/%s in the Liberty files" % (master, pin))
        return direction == "output"


def read_library(folder, corner="TT"):
    """Every threshold flavour of the kit's cells at one corner, and the macros."""
    library = Library()
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_%s_nldm_*.lib*" % corner)))
    paths = [path for path in paths if "FAKE" not in path and "SRAM" not in path]
    paths += sorted(glob.glob(os.path.join(folder, "fake*.lib")))
    if not paths:
        raise ParseError("no Liberty files in %s" % folder)
    for path in paths:
        library.read(path)
    return library
