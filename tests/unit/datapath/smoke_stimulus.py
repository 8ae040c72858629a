#!/usr/bin/env python3
"""Stimulus of the top-level smoke run: coefficients, carriers and residuals."""

import random
import sys
from pathlib import Path


def carrier(rng):
    pick = rng.random()
    if pick < 0.03:
        return (-32768, 32767)
    scale = rng.choice((3000, 9000, 16000, 30000))
    return (rng.randint(-scale, scale), rng.randint(-scale, scale))


def coefficient(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice((-131072, 131071))
    return rng.randint(-40000, 40000)


def main(folder, samples, seed, lanes):
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)

    # lane set band term re im, first the load before traffic, then the words
    # that a swap brings in during traffic
    with open(folder / "smoke_coefficients.txt", "w") as out:
        for lane in range(lanes):
            for band in range(2):
                for term in range(10):
                    re, im = coefficient(rng), coefficient(rng)
                    out.write(f"{lane} 1 {band} {term} {re & 0x3ffff:05x} {im & 0x3ffff:05x}\n")
        for term in (0, 3, 7):
            re, im = coefficient(rng), coefficient(rng)
            out.write(f"{lanes - 1} 0 0 {term} {re & 0x3ffff:05x} {im & 0x3ffff:05x}\n")

    # gap x0i x0q x1i x1q, gaps mostly 20 with a few longer and one too short
    with open(folder / "smoke_samples.txt", "w") as out:
        for k in range(samples):
            gap = 20
            if rng.random() < 0.05:
                gap = rng.randint(21, 30)
            if k == samples // 3:
                gap = 7
            x0, x1 = carrier(rng), carrier(rng)
            out.write(f"{gap} {x0[0] & 0xffff:04x} {x0[1] & 0xffff:04x} "
                      f"{x1[0] & 0xffff:04x} {x1[1] & 0xffff:04x}\n")


if __name__ == "__main__":
    main(Path(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]))
