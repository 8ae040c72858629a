#!/usr/bin/env python3
"""Write one simulation model file for every threshold flavour of the kit's cells."""
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        print("FAIL no cell models in %s" % args.models)
        return 1

    # The kit repeats its primitives in every file, so each one is kept once
    primitives, modules = {}, []
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^`celldefine\s*$.*?^`endcelldefine", text, re.S | re.M)

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for flavour in FLAVOURS:
            for body in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, body) + "\n\n")
            for cell in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write("module %s_ASAP7_75t_%s;\nendmodule\n" % (cell, flavour))
    print("%d primitives, %d cells in %d flavours" % (len(primitives), len(modules), len(FLAVOURS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
