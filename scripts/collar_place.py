#!/usr/bin/env python3
"""Distance of each memory collar's registers from its macro, in a placed or routed DEF."""
import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = macro_sizes(args.lef)
    macros = {}
    registers = {}
    for line in text.splitlines():
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        name = name.replace("\\", "")
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name.rsplit(".", 1)[0]] = (x, y, x + width, y + height)
        elif ".u_collar." in name:
            registers.setdefault(name.split(".u_collar.")[0], []).append((x, y))

    if not macros or not registers:
        sys.exit("collar_place: no macro or no collar register found")
    print(f"{'wrapper':44} {'registers':>9} {'median_um':>10} {'max_um':>8}")
    for wrapper in sorted(macros):
        if wrapper not in registers:
            sys.exit(f"collar_place: no collar registers beside {wrapper}")
        x0, y0, x1, y1 = macros[wrapper]
        distances = [max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x, y in registers[wrapper]]
        print(f"{wrapper:44} {len(distances):9d} {statistics.median(distances):10.1f} {max(distances):8.1f}")


if __name__ == "__main__":
    main()
