#!/usr/bin/env python3
"""Scan chains of a netlist, traced through its SI pins and flushed in a shift simulation."""
# Bad input: make check-scan-bad, which takes one flop out of chain 3 in a copy of the netlist
import argparse
import re
import sys

import netlist

CHAINS = 12
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
LINE = re.compile(r"SHIFT (\d+) ([01xz]{%d}) ([01xz]{%d})$" % (CHAINS, CHAINS))


def reached(design, library, net_pins, net):
    """SI pins and scan outputs that a net reaches through buffers and inverters, each with its inversions."""
    found, nets, seen = [], [(net, 0)], set()
    while nets:
        net, inversions = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out") and net in design.ports:
            found.append((net, None, inversions))
        for instance, pin in net_pins.get(net, []):
            if pin == "SI":
                found.append((instance.name, instance, inversions))
            elif REPEATERS.match(instance.master) and not library.is_output(instance.master, pin):
                output = next(name for name in instance.pins if library.is_output(instance.master, name))
                flip = instance.master.startswith(("INV", "CKINV"))
                nets.append((instance.pins[output][0], inversions + flip))
    return found


def trace(design, library, net_pins, start):
    """Flops, inversions and end port of the chain from one scan input, or a reason it has none."""
    flops, inversions, net, seen = [], 0, start, set()
    while True:
        steps = reached(design, library, net_pins, net)
        if len(steps) != 1:
            return flops, inversions, None, "%d chain loads on net %s after %d flops" % (len(steps), net, len(flops))
        name, instance, flips = steps[0]
        inversions += flips
        if instance is None:
            return flops, inversions, name, None
        if name in seen:
            return flops, inversions, None, "loops back at %s" % name
        seen.add(name)
        flops.append(name)
        output = "QN" if "QN" in instance.pins else "Q"
        inversions += output == "QN"
        net = instance.pins[output][0]


def read_shifts(path):
    """Scan inputs and outputs at each shift edge, per chain, or a problem with the log."""
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    ended = False
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("SHIFT END"):
            ended = True
            continue
        match = LINE.match(line)
        if not match or int(match.group(1)) != len(inputs[0]) + 1:
            return None, None, "unparsed line %d: %s" % (number, line[:80])
        for chain in range(CHAINS):
            inputs[chain].append(match.group(2)[CHAINS - 1 - chain])
            outputs[chain].append(match.group(3)[CHAINS - 1 - chain])
    if not ended:
        return None, None, "the run did not end"
    return inputs, outputs, None


def flush_length(inputs, outputs):
    """The chain length and inversion that explain every known output, with the count of unknown ones.

    A bit shifted in at edge t leaves at edge t + length - 1, so the output after
    edge t is the input of edge t - length + 1, inverted or not."""
    cycles = len(inputs)
    unknown = sum(1 for bit in outputs if bit not in "01")
    known = next((cycle for cycle, bit in enumerate(outputs) if bit in "01"), cycles)
    fits = []
    for length in range(1, cycles):
        for inverted in (0, 1):
            compared = 0
            for cycle in range(max(length - 1, known), cycles):
                bit = outputs[cycle]
                source = inputs[cycle - length + 1]
                if bit not in "01" or source not in "01":
                    continue
                if int(bit) != int(source) ^ inverted:
                    break
                compared += 1
            else:
                if compared >= 64:
                    fits.append((length, inverted, compared))
    return fits, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--log", required=True, help="output of tests/checks/scan_shift_tb.sv")
    args = parser.parse_args()

    try:
        design = netlist.read_netlist(args.netlist)
        library = netlist.read_library(args.liberty_dir)
        inputs, outputs, problem = read_shifts(args.log)
    except (OSError, netlist.ParseError) as error:
        print("FAIL scan: %s" % error)
        return 1
    if problem:
        print("FAIL scan: %s" % problem)
        return 1
    net_pins = design.net_pins()
    scan_flops = [instance for instance in design.instances if "SI" in library.directions.get(instance.master, {})]
    other_flops = [instance for instance in design.instances
                   if instance.master in library.flops and "SI" not in library.directions[instance.master]]
    failures = 0

    # Each chain: the traced length must be what the simulation shifts through, with the same inversion
    chained = 0
    for chain in range(CHAINS):
        try:
            flops, inversions, end, reason = trace(design, library, net_pins, "scan_in[%d]" % chain)
        except netlist.ParseError as error:
            flops, inversions, end, reason = [], 0, None, str(error)
        fits, unknown = flush_length(inputs[chain], outputs[chain])
        traced = "%d flops, %s" % (len(flops), "inverting" if inversions % 2 else "not inverting")
        if len(fits) == 1:
            length, inverted, compared = fits[0]
            shifted = "%d flops, %s, %d bits compared" % (length, "inverting" if inverted else "not inverting", compared)
        else:
            shifted = "%s" % ("no length fits the outputs" if not fits else "%d lengths fit" % len(fits))
        passed = (reason is None and end == "scan_out[%d]" % chain and len(fits) == 1
                  and fits[0][:2] == (len(flops), inversions % 2) and unknown == len(flops) - 1)
        failures += not passed
        chained += len(flops)
        print("%s scan chain %d: traced %s to %s; shifted %s; %d unknown outputs before the flush"
              % ("PASS" if passed else "FAIL", chain, traced, end or reason, shifted, unknown))

    # Every scan flop is on a chain
    passed = chained == len(scan_flops) and len(scan_flops) > 0
    failures += not passed
    print("%s scan: %d of %d scan flops on the %d chains, %d other flops (%s)"
          % ("PASS" if passed else "FAIL", chained, len(scan_flops), CHAINS, len(other_flops),
             ", ".join(sorted(instance.name.lstrip("\\") for instance in other_flops)[:6])))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
