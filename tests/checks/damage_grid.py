#!/usr/bin/env python3
"""Copy of a DEF with every M6-M7 supply via moved 1 um north, to see the feed point check fail."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = 0


def shift(match):
    global moved
    moved += 1
    return "%s( %s %d ) %s" % (match.group(1), match.group(2), int(match.group(3)) + 1000, match.group(4))


with open(source) as lines, open(target, "w") as out:
    inside = False
    for line in lines:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        if inside:
            line = re.sub(r"(NEW M6 \d+ \+ SHAPE \w+ )\( (-?\d+) (-?\d+) \) (via6_7\S*)", shift, line)
        out.write(line)
print("wrote %s: %d M6-M7 vias moved" % (target, moved))
