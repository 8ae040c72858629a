#!/usr/bin/env python3
"""Cells and registers of each unit of a hierarchical netlist.

Reads a netlist in which synthesis kept the module borders and prints, for every
instance of the top and for every instance one level below the named units,
the standard cells and registers of its whole subtree. Exits 1 if the totals do
not add up to the cells of the top.
"""
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+ |[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        end = text.index("endmodule", match.end())
        body = text[match.end():end]
        instances = []
        for found in INSTANCE.finditer(body):
            master, instance = found.group(1), found.group(2).strip()
            if master in KEYWORDS:
                continue
            instances.append((master, instance))
        modules[name] = instances
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = 0
    registers = 0
    for master, _ in modules[name]:
        if master in modules:
            sub_cells, sub_registers = totals(modules, master, memo)
            cells += sub_cells
            registers += sub_registers
        else:
            cells += 1
            registers += bool(REGISTER.match(master))
    memo[name] = (cells, registers)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="honeyguide_dpd")
    parser.add_argument("--expand", nargs="*", default=[], help="top instances to list one level deeper")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    memo = {}
    top_cells, top_registers = totals(modules, args.top, memo)

    units = collections.OrderedDict()
    glue = [0, 0]
    for master, instance in modules[args.top]:
        if master not in modules:
            glue[0] += 1
            glue[1] += bool(REGISTER.match(master))
            continue
        units[instance] = (master, *totals(modules, master, memo))

    print(f"{'unit':48s} {'cells':>8s} {'registers':>10s}")
    for instance, (master, cells, registers) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{instance:48s} {cells:8d} {registers:10d}")
        if instance in args.expand:
            parts = collections.Counter()
            part_registers = collections.Counter()
            for sub_master, sub_instance in modules[master]:
                key = re.sub(r"\$\d+$", "", sub_master) if sub_master in modules else "(own cells)"
                if sub_master in modules:
                    sub_cells, sub_registers = totals(modules, sub_master, memo)
                else:
                    sub_cells, sub_registers = 1, int(bool(REGISTER.match(sub_master)))
                parts[key] += sub_cells
                part_registers[key] += sub_registers
            for key, cells_of in parts.most_common():
                print(f"  {key:46s} {cells_of:8d} {part_registers[key]:10d}")
    print(f"{'(top cells)':48s} {glue[0]:8d} {glue[1]:10d}")
    print(f"{'total':48s} {top_cells:8d} {top_registers:10d}")

    listed = glue[0] + sum(cells for _, cells, _ in units.values())
    if listed != top_cells:
        print(f"unit_cells: units add up to {listed} of {top_cells} cells", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
