#!/usr/bin/env python3
"""Coefficients and carrier strobes for tests/checks/netlist_tb.sv."""
import argparse
import random
import sys

TERMS_PER_LANE = 10


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    generator = random.Random(args.seed)

    # Coefficients up to about 1.0 in Q2.16 and carriers up to about 0.5 in Q1.15
    # keep every correction well clear of saturation and of zero.
    with open(args.out, "w") as out:
        for lane in range(2):
            for band in range(2):
                for term in range(TERMS_PER_LANE):
                    parts = [generator.randint(-60000, 60000) & 0x3FFFF for _ in range(2)]
                    out.write("coef %d %d %d %05x %05x\n" % (lane, band, term, parts[0], parts[1]))
        out.write("end\n")

        # The first strobe comes a while after the swaps, and later gaps vary
        # from the normal 20 cycles to 27.
        for index in range(args.samples):
            gap = 100 if index == 0 else generator.choice([20, 20, 20, 21, 23, 27])
            carriers = [generator.randint(-16000, 16000) & 0xFFFF for _ in range(4)]
            out.write("strobe %d %04x %04x %04x %04x\n" % (gap, *carriers))
        out.write("end\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
