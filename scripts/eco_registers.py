#!/usr/bin/env python3
"""Lists the registers whose reset value differs between two synthesis runs of the same design, from the
register tables that synthesis writes beside each netlist."""
import argparse
import re
import sys

CELL = re.compile(r"\$_S?DFFC?E?_[PN]([PN])([01])")


def registers(path):
    found = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance = line.split("\t")[:3]
        found[source] = (fate, instance)
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True, help="register table of the layout's netlist")
parser.add_argument("--changed", required=True, help="register table of the changed design's netlist")
parser.add_argument("--out", required=True, help="table of changed registers: layout instance, old and new reset")
args = parser.parse_args()

base = registers(args.base)
changed = registers(args.changed)
problems = [f"only in the base: {name}" for name in sorted(set(base) - set(changed))]
problems += [f"only in the change: {name}" for name in sorted(set(changed) - set(base))]

rows = []
for name in sorted(set(base) & set(changed)):
    (base_fate, base_cell), (fate, cell) = base[name], changed[name]
    if (base_fate, base_cell) == (fate, cell):
        continue
    old, new = CELL.search(base_cell), CELL.search(cell)
    if base_fate != "kept" or fate != "kept" or not old or not new:
        problems.append(f"{name}: {base_fate} {base_cell} against {fate} {cell}")
        continue
    if CELL.sub("", base_cell) != CELL.sub("", cell) or old.group(1) != new.group(1) or old.group(2) == new.group(2):
        problems.append(f"{name}: {base_cell} against {cell}, not a change of reset value alone")
        continue
    rows.append(f"{base_cell} {old.group(2)} {new.group(2)}")

# Anything but a changed reset value needs a new cell, which a metal-only change can't give
if problems:
    sys.exit("registers differ beyond their reset values:\n  " + "\n  ".join(problems))
if not rows:
    sys.exit("no register changes its reset value")
with open(args.out, "w") as table:
    table.write("# layout instance, reset value in the layout, reset value of the change\n")
    table.write("\n".join(rows) + "\n")
print(f"{len(rows)} registers change their reset value")
