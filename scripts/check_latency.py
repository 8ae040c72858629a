#!/usr/bin/env python3
"""Input-to-output latency of both bands, from a netlist run of tests/checks/netlist_tb.sv."""
# Bad input: make check-latency-bad, which adds a register stage to tx_corr_lo_q[3] in a copy of the netlist
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from model.dpd import CoefWrite, Dpd, Strobe, Swap  # noqa: E402
from model.fixed import to_signed  # noqa: E402

LINES = {
    "CORE": re.compile(r"CORE (\d+) ([01xz]) ([0-9a-fxzXZ]{4}) ([0-9a-fxzXZ]{4}) ([0-9a-fxzXZ]{4}) ([0-9a-fxzXZ]{4})$"),
    "CFG": re.compile(r"CFG \d+ [01xz] [01xz] [01xz] [0-9a-fxzXZ]{8}$"),
    "STROBE": re.compile(r"STROBE (\d+) (\d+)$"),
    "LANES": re.compile(r"LANES ([12])$"),
    "MARK": re.compile(r"MARK \w+( \d+)+$"),
    "RUN": re.compile(r"RUN END$"),
}
BANDS = ("upper", "lower")
SHADOW_SET = 1


def read_log(path):
    strobes, samples, lanes, errors, ended = [], {}, None, [], False
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        key = line.split(" ", 1)[0]
        pattern = LINES.get(key)
        match = pattern.match(line) if pattern else None
        if not match:
            errors.append("line %d: %s" % (number, line[:100]))
            continue
        if key == "CORE":
            samples[int(match.group(1))] = match.groups()[1:]
        elif key == "STROBE":
            strobes.append(int(match.group(2)))
        elif key == "LANES":
            lanes = int(match.group(1))
        elif key == "RUN":
            ended = True
    return strobes, samples, lanes, errors, ended


def read_stimulus(path):
    coefficients, carriers = [], []
    for line in open(path):
        words = line.split()
        if words[:1] == ["coef"]:
            lane, band, term = (int(word) for word in words[1:4])
            coefficients.append((lane, band, term, int(words[4], 16), int(words[5], 16)))
        elif words[:1] == ["strobe"]:
            parts = [to_signed(int(word, 16), 16) for word in words[2:6]]
            carriers.append(((parts[0], parts[1]), (parts[2], parts[3])))
    return coefficients, carriers


def expected_corrections(coefficients, carriers, strobes, lanes):
    """Model corrections of each sample, as 16-bit words (up_i, up_q, lo_i, lo_q)."""
    model = Dpd(lanes=lanes)
    ready = model.ready
    for lane, band, term, real, imaginary in coefficients:
        model.add(CoefWrite(ready, lane, SHADOW_SET, band, term, (real, imaginary)))
    model.add(Swap(ready + 1, 0))
    model.add(Swap(ready + 2, 1))
    start = ready + 100 - strobes[0]
    for cycle, (x0, x1) in zip(strobes, carriers):
        model.add(Strobe(start + cycle, x0, x1))
    model.advance()
    words = {}
    for correction in model.corrections:
        parts = correction.upper + correction.lower
        words[correction.index] = tuple("%04x" % (part & 0xFFFF) for part in parts)
    return [words.get(index) for index in range(len(strobes))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--latency", type=int, default=64)
    args = parser.parse_args()

    try:
        strobes, samples, lanes, errors, ended = read_log(args.log)
        coefficients, carriers = read_stimulus(args.stimulus)
    except OSError as error:
        print("FAIL latency: %s" % error)
        return 1
    problems = ["unparsed " + error for error in errors[:5]]
    if not ended:
        problems.append("the run did not end")
    if lanes is None or not strobes or not samples or len(strobes) != len(carriers):
        problems.append("%d strobes of %d, lanes %s, %d output samples"
                        % (len(strobes), len(carriers), lanes, len(samples)))
    if problems:
        for problem in problems:
            print("FAIL latency: %s" % problem)
        return 1
    expected = expected_corrections(coefficients, carriers, strobes, lanes)

    # Outputs at every core cycle, held from one logged change to the next
    first, last = min(samples), max(samples)
    outputs, current = {}, samples[first]
    for cycle in range(first, last + 1):
        current = samples.get(cycle, current)
        outputs[cycle] = current
    failures = 0

    # Strobe
    valid_cycles = [cycle for cycle, value in outputs.items() if value[0] != "0"]
    pairs = list(zip(strobes, valid_cycles))
    delays = [valid - accepted for accepted, valid in pairs]
    passed = len(valid_cycles) == len(strobes) and set(delays) == {args.latency}
    failures += not passed
    print("%s latency tx_corr_valid: %d pulses for %d samples, %s cycles"
          % ("PASS" if passed else "FAIL", len(valid_cycles), len(strobes),
             "%d to %d" % (min(delays), max(delays)) if delays else "no"))

    # Each band: the first cycle that shows the sample's correction, and that it then holds until the next one
    zero = ("0000", "0000")

    def part(words, band):
        return tuple(words[2 * band:2 * band + 2]) if words else None

    for band, name in enumerate(BANDS):
        measured, wrong, unclear = [], [], 0
        for index, accepted in enumerate(strobes):
            want = part(expected[index], band)
            before = part(expected[index - 1], band) if index else zero
            if want is None:
                wrong.append("sample %d has no model correction" % index)
                continue
            end = min(strobes[index + 1] + args.latency if index + 1 < len(strobes) else last + 1, last + 1)
            if want == before:
                unclear += 1
            else:
                seen = [cycle for cycle in range(accepted + 1, end) if part(outputs[cycle][1:], band) == want]
                if not seen:
                    wrong.append("sample %d: %s never seen" % (index, "/".join(want)))
                    continue
                measured.append(seen[0] - accepted)
            held = [cycle for cycle in range(accepted + args.latency, end) if part(outputs[cycle][1:], band) != want]
            if held:
                wrong.append("sample %d: %s at cycle %d, want %s"
                             % (index, "/".join(part(outputs[held[0]][1:], band)), held[0] - accepted,
                                "/".join(want)))
        nonzero = sum(1 for words in expected if words and part(words, band) != zero)
        passed = not wrong and measured and set(measured) == {args.latency} and nonzero == len(strobes)
        failures += not passed
        for line in wrong[:5]:
            print("  %s: %s" % (name, line))
        print("%s latency %s band: %s cycles over %d samples (%d alike their predecessor), %d non-zero"
              % ("PASS" if passed else "FAIL", name,
                 "%d to %d" % (min(measured), max(measured)) if measured else "no",
                 len(measured), unclear, nonzero))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
