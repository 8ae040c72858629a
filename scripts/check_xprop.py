#!/usr/bin/env python3
"""Unknown outputs after reset, from a four-state netlist run of tests/checks/netlist_tb.sv with +resets."""
# Bad input: make check-xprop-bad, which leaves reg_irq undriven in a copy of the netlist
import argparse
import collections
import re
import sys

CORE = re.compile(r"CORE (\d+) ([01xz]) ([0-9a-fxzXZ]{4}) ([0-9a-fxzXZ]{4}) ([0-9a-fxzXZ]{4}) ([0-9a-fxzXZ]{4})$")
CFG = re.compile(r"CFG (\d+) ([01xz]) ([01xz]) ([01xz]) ([0-9a-fxzXZ]{8})$")
OTHER = re.compile(r"(STROBE \d+ \d+|LANES [12]|MARK (\w+)( \d+)+|RUN END)$")
CONTROLS = {"tx_corr_valid": (CORE, 2), "reg_ack": (CFG, 2), "reg_err": (CFG, 3), "reg_irq": (CFG, 4)}
DATA = {"tx_corr_up_i": (CORE, 3), "tx_corr_up_q": (CORE, 4), "tx_corr_lo_i": (CORE, 5),
        "tx_corr_lo_q": (CORE, 6), "reg_rdata": (CFG, 5)}
MARKS = ("reset_acted", "core_reset", "cfg_reset", "end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        lines = [line.strip() for line in open(args.log)]
    except OSError as error:
        print("FAIL xprop: %s" % error)
        return 1

    # Each output's first unknown sample after reset has acted, and the activity seen
    acted, marks, problems = False, set(), []
    unknown = {}
    activity = collections.Counter()
    for number, line in enumerate(lines, 1):
        other = OTHER.match(line)
        if other:
            if other.group(2):
                marks.add(other.group(2))
                acted = acted or other.group(2) == "reset_acted"
            activity["ended"] += line == "RUN END"
            continue
        matches = {CORE: CORE.match(line), CFG: CFG.match(line)}
        if not any(matches.values()):
            problems.append("unparsed line %d: %s" % (number, line[:80]))
            continue
        activity["valid"] += bool(matches[CORE]) and matches[CORE].group(2) == "1"
        activity["ack"] += bool(matches[CFG]) and matches[CFG].group(2) == "1"
        if not acted:
            continue
        for name, (pattern, group) in list(CONTROLS.items()) + list(DATA.items()):
            match = matches[pattern]
            if match and re.search("[xzXZ]", match.group(group)) and name not in unknown:
                unknown[name] = "%s at %s cycle %s" % (match.group(group), "core" if pattern is CORE else "cfg",
                                                       match.group(1))
    missing = [mark for mark in MARKS if mark not in marks]
    if missing or not activity["ended"] or not activity["valid"] or not activity["ack"]:
        problems.append("incomplete run: marks missing %s, %d correction strobes, %d acknowledges"
                        % (missing or "none", activity["valid"], activity["ack"]))
    if problems:
        for problem in problems[:5]:
            print("FAIL xprop: %s" % problem)
        return 1

    failures = 0
    for group, names in (("control", CONTROLS), ("data", DATA)):
        bad = [name for name in names if name in unknown]
        for name in bad:
            print("  %s unknown: %s" % (name, unknown[name]))
        failures += bool(bad)
        print("%s xprop %s outputs: %d of %d known in every sample after reset, over %d correction strobes,"
              " %d acknowledges and a core and a configuration reset in traffic"
              % ("FAIL" if bad else "PASS", group, len(names) - len(bad), len(names),
                 activity["valid"], activity["ack"]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
