#!/usr/bin/env python3
"""Share of SLVT cells in a netlist."""
# Bad input: tests/cases/checks/slvt_33.v, from tests/checks/make_cases.py
import argparse
import collections
import re
import sys

import netlist

# Physical cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="percent of cells")
    args = parser.parse_args()

    try:
        design = netlist.read_netlist(args.netlist)
    except (OSError, netlist.ParseError) as error:
        print("FAIL slvt: %s" % error)
        return 1

    counts = collections.Counter()
    others = collections.Counter()
    physical = 0
    for instance in design.instances:
        if PHYSICAL.match(instance.master):
            physical += 1
            continue
        match = FLAVOUR.search(instance.master)
        if match:
            counts[match.group(1)] += 1
        else:
            others[instance.master] += 1
    cells = sum(counts.values())
    if cells == 0:
        print("FAIL slvt: no standard cell in %s" % args.netlist)
        return 1

    share = 100.0 * counts["SL"] / cells
    print("  LVT %d, RVT %d, SLVT %d of %d cells; left out: %d physical cells, %s" % (
        counts["L"], counts["R"], counts["SL"], cells, physical,
        ", ".join("%d %s" % (count, master) for master, count in sorted(others.items())) or "no macro"))
    passed = share <= args.limit
    print("%s slvt: %.2f %% of cells (limit %.0f %%)" % ("PASS" if passed else "FAIL", share, args.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
