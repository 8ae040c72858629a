#!/usr/bin/env python3
"""Compare the placed endpoint slacks of several placements with those of a reference placement.

Each file is written by flow/placed_endpoints.tcl: endpoint, slack in ps, startpoint, one line an
endpoint within 100 ps of failing. For each placement: worst slack, total negative slack, endpoints
beyond the placement bar, and how far the endpoints that both list moved against the reference.
"""
import argparse
import collections
import statistics

BAR_PS = -40.7  # 5% of the 813.8 ps period


def load(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise SystemExit("%s: unparsed line: %s" % (path, line.rstrip()))
        slacks[words[0]] = float(words[1])
    if not slacks:
        raise SystemExit("%s: no endpoints" % path)
    return slacks


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reference")
parser.add_argument("others", nargs="+")
parser.add_argument("--moved", type=float, default=60.0, help="a move of at least this many ps counts as large")
args = parser.parse_args()
reference = load(args.reference)
print("%-40s %8s %9s %5s %6s %8s %8s %8s %6s" % ("placement", "WNS", "TNS", "bar", "common", "median", "p90", "max", "large"))
for path in [args.reference] + args.others:
    slacks = load(path)
    common = [name for name in reference if name in slacks]
    moves = sorted(abs(slacks[name] - reference[name]) for name in common)
    large = [name for name in common if abs(slacks[name] - reference[name]) >= args.moved]
    print("%-40s %8.1f %9.0f %5d %6d %8.1f %8.1f %8.1f %6d" % (
        path, min(slacks.values()), sum(min(0.0, value) for value in slacks.values()),
        sum(value < BAR_PS for value in slacks.values()), len(common), statistics.median(moves),
        moves[int(0.9 * len(moves))], moves[-1], len(large)))
    worst = sorted(slacks.items(), key=lambda item: item[1])[:30]
    units = collections.Counter(name.split(".")[0] for name, _ in worst)
    print("    units of the 30 worst: %s" % ", ".join("%s %d" % item for item in units.most_common()))
    for name in sorted(large, key=lambda name: -abs(slacks[name] - reference[name]))[:3]:
        print("    %s %.1f -> %.1f" % (name, reference[name], slacks[name]))
