#!/usr/bin/env python3
"""Copy of a DEF with its supply grid damaged, to see the feed point checks fail.

With --vias, every M6-M7 supply via moves 1 um north, out of its feed box. With --m7-ends, the lower
end of every M7 supply strap moves 0.3 um north, so the drop analysis's mesh nodes shift along the
straps and the feed vias merge into nodes near the edges of their boxes.
"""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--vias", action="store_true", help="move the M6-M7 vias 1 um north")
parser.add_argument("--m7-ends", action="store_true", help="move the M7 straps' lower ends 0.3 um north")
args = parser.parse_args()
moved = 0


def shift_via(match):
    global moved
    moved += 1
    return "%s( %s %d ) %s" % (match.group(1), match.group(2), int(match.group(3)) + 1000, match.group(4))


def shift_end(match):
    global moved
    moved += 1
    low, high = sorted((int(match.group(3)), int(match.group(4))))
    return "%s( %s %d ) ( %s %d )" % (match.group(1), match.group(2), low + 300, match.group(2), high)


with open(args.source) as lines, open(args.target, "w") as out:
    inside = False
    for line in lines:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        if inside and args.vias:
            line = re.sub(r"(NEW M6 \d+ \+ SHAPE \w+ )\( (-?\d+) (-?\d+) \) (via6_7\S*)", shift_via, line)
        if inside and args.m7_ends:
            line = re.sub(r"((?:ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE )\( (-?\d+) (-?\d+) \) \( \S+ (-?\d+) \)", shift_end, line)
        out.write(line)
print("wrote %s: %d shapes moved" % (args.target, moved))
