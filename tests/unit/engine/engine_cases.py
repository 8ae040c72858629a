#!/usr/bin/env python3
"""Windows of update engine work with the model's expected results.

Writes one text file read by tb_engine.sv. Every window gives the settings of
its capture bank, the iteration after whose start the carrier traffic stops
(-1 for none), the bank itself, an optional matrix preset (loaded into the P
banks before the window) and, for every iteration, the expected exponent,
reload flag, new coefficients and new upper triangle.
"""

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

import model.rls  # noqa: E402
from model.basis import basis_terms, envelope  # noqa: E402
from model.rls import initial_matrix, rls_iteration  # noqa: E402

LANE_TERMS = 10


def package_exponents(package, chosen):
    """E_INIT, E_MAX and E_MIN of an RTL package.

    The repository's package must agree with the model. A package chosen on the
    command line (a trial of other constants) has its values applied to the model.
    """
    text = package.read_text()
    values = {}
    for name in ("E_INIT", "E_MAX", "E_MIN"):
        found = re.search(rf"localparam int {name} = (-?\d+);", text)
        values[name] = int(found.group(1))
        if getattr(model.rls, name) != values[name]:
            if not chosen:
                sys.exit(f"engine_cases: {name} is {values[name]} in {package} "
                         f"and {getattr(model.rls, name)} in the model")
            setattr(model.rls, name, values[name])
    return values


def signed16(rng, scale):
    return max(-32768, min(32767, int(rng.gauss(0.0, scale))))


def make_bank(rng, amplitude, quiet_taps=()):
    """256 capture entries: x0, x1, residual and correction, as 16-bit pairs."""
    bank = []
    for index in range(256):
        quiet = index % 50 in quiet_taps
        carrier = 0 if quiet else amplitude
        entry = {
            "x0": (signed16(rng, carrier), signed16(rng, carrier)),
            "x1": (signed16(rng, carrier), signed16(rng, carrier)),
            "r": (signed16(rng, 3000), signed16(rng, 3000)),
            "c": (signed16(rng, 3000), signed16(rng, 3000)),
        }
        bank.append(entry)
    return bank


def entry_word(entry):
    fields = (entry["x0"][0], entry["x0"][1], entry["x1"][0], entry["x1"][1],
              entry["r"][0], entry["r"][1], entry["c"][0], entry["c"][1])
    word = 0
    for position, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def random_matrix(rng, terms, kind, magnitude):
    """Hermitian mantissas (upper triangle, real diagonal) whose largest part is magnitude.

    kind "definite" is B B^H for a random B, "negative" its negation, "mixed"
    has independent random entries and a positive diagonal.
    """
    if kind == "mixed":
        full = {}
        for i in range(terms):
            for j in range(i, terms):
                if i == j:
                    full[(i, j)] = (rng.uniform(0.3, 1.0), 0.0)
                else:
                    full[(i, j)] = (rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6))
    else:
        b = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(terms + 2)]
             for _ in range(terms)]
        full = {}
        for i in range(terms):
            for j in range(i, terms):
                value = sum(b[i][k] * b[j][k].conjugate() for k in range(terms + 2))
                full[(i, j)] = (value.real, 0.0 if i == j else value.imag)
    largest = max(max(abs(v[0]), abs(v[1])) for v in full.values())
    sign = -1 if kind == "negative" else 1
    return {key: (sign * round(v[0] * magnitude / largest), sign * round(v[1] * magnitude / largest))
            for key, v in full.items()}


class Engine:
    """Model state of both bands' matrices and of the coefficient memories."""

    def __init__(self, terms, rng):
        self.terms = terms
        self.lanes = terms // LANE_TERMS
        self.matrix = [initial_matrix(terms), initial_matrix(terms)]
        self.active = [0, 0]
        self.coef = [[(rng.randint(-40000, 40000), rng.randint(-40000, 40000))
                      for _ in range(64)] for _ in range(self.lanes)]

    @staticmethod
    def address(coef_set, band, index):
        return 32 * coef_set + 16 * band + index

    def weights(self, band):
        return [self.coef[k // LANE_TERMS][self.address(self.active[band], band, k % LANE_TERMS)]
                for k in range(self.terms)]

    def iterate(self, settings, bank, sample):
        band = settings["band"]
        taps0 = [bank[sample - t]["x0"] for t in range(4)]
        taps1 = [bank[sample - t]["x1"] for t in range(4)]
        envs = [envelope(taps0[t], taps1[t]) for t in range(4)]
        u = basis_terms(taps0, taps1, envs, settings["thetas"], band, self.terms)
        c = bank[sample]["c"]
        r = bank[sample + settings["delay"]]["r"]
        d = (c[0] - r[0], c[1] - r[1])
        m, exponent = self.matrix[band]
        result = rls_iteration(m, exponent, u, d, self.weights(band), settings["lambda_n"],
                               self.terms)
        self.matrix[band] = (result["m"], result["E"])
        shadow = 1 - self.active[band]
        for k, value in enumerate(result["w"]):
            self.coef[k // LANE_TERMS][self.address(shadow, band, k % LANE_TERMS)] = value
        self.active[band] = shadow
        return result


def windows(terms, rng, exponents):
    """Windows to run, each a dict of settings, preset and capture options."""
    E_MAX = exponents["E_MAX"]
    E_MIN = exponents["E_MIN"]
    top = 2 ** 17 - 1
    plan = [
        # from the reset matrix, both bands, several lambda_n
        dict(band=0, lambda_n=6, count=5),
        dict(band=1, lambda_n=4, count=3),
        dict(band=0, lambda_n=10, count=2, first=10, stride=60, delay=12),
        # a window without a job, and one with COUNT 0
        dict(band=0, lambda_n=6, count=5, job=0),
        dict(band=1, lambda_n=6, count=0),
        # indefinite matrices: G < 0 with a negative diagonal, and a mixed matrix
        dict(band=1, lambda_n=5, count=2, preset=("negative", 3, 90000)),
        dict(band=0, lambda_n=5, count=2, preset=("mixed", -4, top)),
        # reload at the ceiling, then an ordinary iteration on the fresh matrix
        dict(band=0, lambda_n=7, count=2, preset=("definite", E_MAX, top)),
        dict(band=1, lambda_n=8, count=2, preset=("definite", E_MAX, 100000)),
        dict(band=1, lambda_n=4, count=3, preset=("definite", E_MAX - 1, 124000)),
        # weak excitation at the top exponents, so the leading one of V sits at 30 - E
        dict(band=0, lambda_n=4, count=2, preset=("definite", E_MAX, 100000), amplitude=1200),
        dict(band=1, lambda_n=9, count=2, preset=("definite", E_MAX - 1, 60000), amplitude=2200),
        # exponent floor and the step down to it
        dict(band=0, lambda_n=9, count=2, preset=("definite", E_MIN, 20000)),
        dict(band=1, lambda_n=4, count=2, preset=("definite", E_MIN + 1, 30000)),
        # definite matrices, large and small, at several exponents
        dict(band=0, lambda_n=5, count=3, preset=("definite", -4, top)),
        dict(band=1, lambda_n=10, count=2, preset=("definite", 8, 60000)),
        dict(band=0, lambda_n=4, count=1, preset=("definite", 0, top), amplitude=12000),
        # quiet carriers at some taps and a small signal
        dict(band=1, lambda_n=6, count=5, amplitude=300, quiet=(3, 4, 5)),
        dict(band=0, lambda_n=6, count=4, amplitude=22000),
    ]
    for _ in range(6):
        plan.append(dict(band=rng.randint(0, 1), lambda_n=rng.randint(4, 10),
                         count=rng.randint(1, 5),
                         preset=(rng.choice(("definite", "definite", "mixed")),
                                 rng.randint(E_MIN, E_MAX),
                                 rng.choice((20000, 70000, top))),
                         amplitude=rng.choice((2000, 9000, 16000))))
    # carrier traffic stopped right after the start of iteration 1, long enough
    # for UPDATE_MAX to reach 65,535
    plan.append(dict(band=1, lambda_n=7, count=3, stop=1))
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--terms", type=int, choices=(10, 20), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--package", type=pathlib.Path,
                        help="RTL package whose exponent constants replace the model's")
    args = parser.parse_args()

    package = args.package or ROOT / "rtl" / "dpd_pkg.sv"
    exponents = package_exponents(package, args.package is not None)
    rng = random.Random(args.seed)
    terms = args.terms
    engine = Engine(terms, rng)
    lines = [f"coef {engine.lanes}"]
    for lane in range(engine.lanes):
        for re, im in engine.coef[lane]:
            lines.append(f"{re} {im}")

    plan = windows(terms, rng, exponents)
    lines.append(f"windows {len(plan)}")
    for window in plan:
        thetas = sorted(rng.sample(range(0x00800, 0x10000), 4))
        settings = {
            "band": window["band"],
            "lambda_n": window["lambda_n"],
            "thetas": thetas,
            "delay": window.get("delay", rng.randint(0, 8)),
            "first": window.get("first", rng.randint(3, 20)),
            "stride": window.get("stride", 50),
            "count": window["count"],
            "job": window.get("job", 1),
        }
        settings["stride"] = min(settings["stride"],
                                 (255 - settings["delay"] - settings["first"]) // 4)
        band = settings["band"]
        preset = window.get("preset")
        lines.append("window {job} {band} {lambda_n} {delay} {first} {stride} {count} "
                     .format(**settings) + " ".join(str(t) for t in thetas)
                     + f" {1 if preset else 0} {window.get('stop', -1)}")
        if preset:
            kind, exponent, magnitude = preset
            m = random_matrix(rng, terms, kind, magnitude)
            engine.matrix[band] = (m, exponent)
            lines.append(f"preset {exponent}")
            for i in range(terms):
                for j in range(i, terms):
                    lines.append(f"{m[(i, j)][0]} {m[(i, j)][1]}")

        bank = make_bank(rng, window.get("amplitude", 6000), window.get("quiet", ()))
        for entry in bank:
            lines.append(f"{entry_word(entry):032x}")

        iterations = settings["count"] if settings["job"] else 0
        for i in range(iterations):
            sample = settings["first"] + i * settings["stride"]
            result = engine.iterate(settings, bank, sample)
            lines.append(f"iteration {result['E']} {int(result['reload'])} "
                         f"{int(result.get('indefinite', False))} {result['L']}")
            for re, im in result["w"]:
                lines.append(f"{re} {im}")
            for i_row in range(terms):
                for j in range(i_row, terms):
                    re, im = result["m"][(i_row, j)]
                    lines.append(f"{re} {im}")

    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
