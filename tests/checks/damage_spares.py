#!/usr/bin/env python3
"""Copy of a DEF without the spare clusters of one region, to see the spare reach check fail."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--region", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="box in um; every cluster with a cell inside it goes")
args = parser.parse_args()

text = open(args.source).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
x0, y0, x1, y1 = (round(value * dbu) for value in args.region)

# Clusters with a cell in the region
places = re.findall(r"^\s*- (spare_(c\d+_r\d+)_\S+) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
gone = {cluster for name, cluster, x, y in places if x0 <= int(x) <= x1 and y0 <= int(y) <= y1}
if not gone:
    raise SystemExit("damage_spares: no spare cluster in the region")


def removed(name):
    match = re.match(r"spare_(c\d+_r\d+)_", name)
    return bool(match) and match.group(1) in gone


out = []
section = None
statement = []
cells = 0
for line in text.splitlines(keepends=True):
    if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = line.split()[0]
        out.append(line)
        continue
    if section and line.startswith("END " + section):
        section = None
    if section is None:
        out.append(line)
        continue
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    words = "".join(statement).split()
    if section == "COMPONENTS" and removed(words[1]):
        cells += 1
    elif not (section == "NETS" and removed(words[1])):
        out.append("".join(statement))
    statement = []

damaged = "".join(out)
count = len(re.findall(r"^\s*- ", damaged.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M))
damaged = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % count, damaged, count=1, flags=re.M)
nets = len(re.findall(r"^\s*- ", damaged.split("\nNETS ", 1)[1].split("END NETS")[0], re.M))
damaged = re.sub(r"^NETS \d+ ;", "NETS %d ;" % nets, damaged, count=1, flags=re.M)
open(args.target, "w").write(damaged)
print("wrote %s: %d clusters and their %d cells removed (%s)" % (args.target, len(gone), cells, ", ".join(sorted(gone))))
