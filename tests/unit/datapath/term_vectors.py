#!/usr/bin/env python3
"""Random operands and expected results for the envelope and basis term benches."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.basis import basis_terms, envelope  # noqa: E402


def carrier(rng):
    pick = rng.random()
    if pick < 0.05:
        return (-32768, -32768)
    if pick < 0.10:
        return (32767, -32768)
    if pick < 0.3:
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    scale = rng.choice((2000, 8000, 20000))
    return (rng.randint(-scale, scale), rng.randint(-scale, scale))


def hex16(v):
    return f"{v & 0xffff:04x}"


def write_basis(path, count, seed):
    rng = random.Random(seed)
    with open(path, "w") as out:
        for _ in range(count):
            x0 = [carrier(rng) for _ in range(4)]
            x1 = [carrier(rng) for _ in range(4)]
            if rng.random() < 0.5:
                envs = [envelope(x0[t], x1[t]) for t in range(4)]
            else:
                envs = [rng.randint(0, 1 << 17) for _ in range(4)]
            base = rng.randint(0, 0x10000)
            step = rng.randint(1, 0x8000)
            thetas = [base + k * step for k in range(4)]
            band = rng.randint(0, 1)
            terms = basis_terms(x0, x1, envs, thetas, band, 20)
            term = rng.randint(0, 19)
            fields = [f"{term:02x}", f"{band:x}"]
            fields += [hex16(x0[t][0]) for t in range(4)]
            fields += [hex16(x0[t][1]) for t in range(4)]
            fields += [hex16(x1[t][0]) for t in range(4)]
            fields += [hex16(x1[t][1]) for t in range(4)]
            fields += [f"{e:05x}" for e in envs]
            fields += [f"{th:05x}" for th in thetas]
            fields += [hex16(terms[term][0]), hex16(terms[term][1])]
            out.write(" ".join(fields) + "\n")


def write_envelope(path, count, seed):
    rng = random.Random(seed)
    with open(path, "w") as out:
        for _ in range(count):
            x0 = carrier(rng)
            x1 = carrier(rng)
            fields = [hex16(x0[0]), hex16(x0[1]), hex16(x1[0]), hex16(x1[1]),
                      f"{envelope(x0, x1):05x}"]
            out.write(" ".join(fields) + "\n")


if __name__ == "__main__":
    folder = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    folder.mkdir(parents=True, exist_ok=True)
    write_basis(folder / "basis_vectors.txt", count, 1)
    write_envelope(folder / "envelope_vectors.txt", count, 2)
