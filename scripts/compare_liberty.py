#!/usr/bin/env python3
"""Compares two timing views of one block arc by arc: the pins, the arcs and the largest change of each
kind of table."""
import argparse
import re


def tables(path):
    """Every table and attribute of the file, keyed by its pin, related pin, timing type and name."""
    found = {}
    pin = related = kind = None
    table = None
    for line in open(path):
        text = line.strip()
        if match := re.match(r'pin\("([^"]+)"\)', text):
            pin, related, kind = match.group(1), None, None
        elif match := re.match(r'related_pin : "([^"]+)"', text):
            related = match.group(1)
        elif match := re.match(r"timing_type : (\w+)", text):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\s*\((\w*)\)\s*\{", text):
            table = match.group(1)
        elif match := re.match(r"(capacitance|max_transition|max_capacitance) : ([-\d.]+)", text):
            found[(pin, None, None, match.group(1))] = [float(match.group(2))]
        if "values(" in text or (table and text.startswith('"')):
            key = (pin, related, kind, table)
            if "values(" in text:
                found[key] = []
            found[key] += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", type=int, default=5, help="largest changes to list")
args = parser.parse_args()

before, after = tables(args.before), tables(args.after)
pins_before = {key[0] for key in before}
pins_after = {key[0] for key in after}
print(f"pins: {len(pins_before)} and {len(pins_after)}, {len(pins_before ^ pins_after)} in one view only")
print(f"tables: {len(before)} and {len(after)}, {len(set(before) ^ set(after))} in one view only")
changes = []
for key in set(before) & set(after):
    if len(before[key]) != len(after[key]):
        changes.append((float("inf"), key))
    else:
        changes.append((max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0), key))
by_kind = {}
for change, (pin, related, kind, table) in changes:
    name = f"{kind or 'pin'} {table}"
    by_kind[name] = max(by_kind.get(name, 0.0), change)
for name, change in sorted(by_kind.items()):
    print(f"{name:40} largest change {change:.3f}")
for change, key in sorted(changes, key=lambda item: -item[0])[:args.top]:
    print(f"  {change:.3f} {key}")
