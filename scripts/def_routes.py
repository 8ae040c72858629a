#!/usr/bin/env python3
"""Compares the signal routing of two DEF files of one design: which nets changed, and which metal and via
layers the changes touch."""
import argparse
import re
import sys

METALS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 10)]


def read_def(path):
    """Via layers and, for each net, its routing as a set of shapes (layer, geometry)."""
    vias = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        word = line.split()[0] if line.split() else ""
        if word in ("VIAS", "NETS", "SPECIALNETS"):
            section = word
            continue
        if word == "END" and line.split()[1:2] == [section]:
            section = None
            continue
        if section not in ("VIAS", "NETS"):
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "VIAS":
            name = text.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            vias[name] = list(layers.groups()) if layers else sorted(set(re.findall(r"RECT (\S+) \(", text)))
        else:
            name = text.split()[1]
            nets[name] = routing_shapes(text)
    return vias, nets


def routing_shapes(text):
    """Each wire piece and via of a net's routing, with '*' coordinates filled in."""
    shapes = set()
    routed = text.split("+ ROUTED", 1)
    if len(routed) < 2:
        return shapes
    body = re.split(r"\+ (?!ROUTED)(?:USE|WEIGHT|SOURCE|NONDEFAULTRULE)\b", routed[1])[0].rstrip(" ;")
    for piece in re.split(r"\bNEW\b", body):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        rest = []
        index = 1
        last = (None, None)
        while index < len(tokens):
            if tokens[index] != "(":
                rest.append(tokens[index])
                index += 1
                continue
            close = tokens.index(")", index)
            group = tokens[index + 1:close]
            index = close + 1
            if rest and rest[-1] == "RECT":
                rest.append(tuple(group))
                continue
            x = last[0] if group[0] == "*" else group[0]
            y = last[1] if group[1] == "*" else group[1]
            last = (x, y)
            points.append((x, y, *group[2:]))
        shapes.add((layer, tuple(points), tuple(rest)))
    return shapes


def layers_of(shape, vias):
    layer, points, rest = shape
    words = [token for token in rest if isinstance(token, str)]
    names = [token for previous, token in zip([""] + words, words)
             if token not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE")
             and previous not in ("TAPERRULE", "STYLE", "SHAPE", "MASK") and not re.fullmatch(r"-?\d+", token)]
    if names:
        via = names[0]
        if via in vias:
            return set(vias[via])
        match = re.fullmatch(r"VIA(\d)(\d).*", via)
        if match:
            low, high = match.groups()
            return {f"M{low}", f"V{low}", f"M{high}"}
        raise SystemExit(f"unknown via {via}")
    return {layer}


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", help="DEF before the change")
parser.add_argument("changed", nargs="?", help="DEF after the change")
parser.add_argument("--list", action="store_true", help="name every changed net")
parser.add_argument("--touched", help="nets that the change routed again; others that changed are listed")
parser.add_argument("--top", help="highest metal that may change; a change above it fails")
parser.add_argument("--above", help="instead of comparing, list the nets of the first DEF with shapes above this metal")
parser.add_argument("--out", help="file for the list of --above")
args = parser.parse_args()

if args.above:
    vias, nets = read_def(args.base)
    high = {layer for layer in METALS + CUTS if int(layer[1:]) > int(args.above[1:]) or layer == f"V{args.above[1:]}"}
    high.add("Pad")
    names = sorted(name for name, shapes in nets.items() if any(layers_of(shape, vias) & high for shape in shapes))
    with open(args.out, "w") as listing:
        listing.write(f"# nets of {args.base} with shapes above {args.above}\n")
        listing.write("\n".join(names) + "\n")
    print(f"{len(names)} of {len(nets)} nets have shapes above {args.above}")
    sys.exit(0)
if not args.changed:
    sys.exit("a second DEF is needed to compare")

base_vias, base_nets = read_def(args.base)
vias, nets = read_def(args.changed)
vias = {**base_vias, **vias}

changed = {}
for name in sorted(set(base_nets) | set(nets)):
    before, after = base_nets.get(name, set()), nets.get(name, set())
    if before != after:
        changed[name] = before ^ after

touched = {}
for name, shapes in changed.items():
    for shape in shapes:
        for layer in layers_of(shape, vias):
            touched.setdefault(layer, set()).add(name)

print(f"nets: {len(base_nets)} before, {len(nets)} after, {len(changed)} with changed routing, "
      f"{len(set(nets) - set(base_nets))} new, {len(set(base_nets) - set(nets))} removed")
for layer in [layer for pair in zip(METALS, CUTS) for layer in pair] + ["Pad"]:
    count = len(touched.get(layer, ()))
    print(f"{layer:3} {'changed' if count else 'unchanged'} ({count} nets)")
unknown = set(touched) - set(METALS) - set(CUTS) - {"Pad"}
if unknown:
    sys.exit(f"shapes on layers outside the stack: {sorted(unknown)}")
if args.list:
    for name in changed:
        print(f"net {name}: {sorted(layer for layer in touched if name in touched[layer])}")
if args.touched:
    expected = {line.strip() for line in open(args.touched) if line.strip()}
    others = [name for name in changed if name not in expected]
    print(f"nets changed that the change did not route again: {len(others)}")
    for name in others:
        print(f"net {name}: {sorted(layer for layer in touched if name in touched[layer])}")
if args.top:
    level = int(args.top[1:])
    above = sorted(layer for layer in touched if layer == "Pad" or int(layer[1:]) > level or layer == f"V{level}")
    if above:
        sys.exit(f"layers above {args.top} changed: {above}")
