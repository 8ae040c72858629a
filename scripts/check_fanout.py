#!/usr/bin/env python3
"""Sinks on the output net of every register of a netlist."""
# Bad input: tests/cases/checks/fanout_25.v, from tests/checks/make_cases.py
import argparse
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--list", type=int, default=20, help="violators to print")
    args = parser.parse_args()

    try:
        design = netlist.read_netlist(args.netlist)
        library = netlist.read_library(args.liberty_dir)
    except (OSError, netlist.ParseError) as error:
        print("FAIL fanout: %s" % error)
        return 1
    net_pins = design.net_pins()
    output_ports = {port for port, direction in design.ports.items() if direction == "output"}

    # Each input pin on the net is a sink, a buffer's as much as a flop's, and so is an output port
    fanouts = []
    try:
        for instance in design.instances:
            if instance.master not in library.flops:
                continue
            for pin, nets in instance.pins.items():
                if not library.is_output(instance.master, pin):
                    continue
                for net in nets:
                    sinks = sum(1 for other, other_pin in net_pins[net]
                                if not library.is_output(other.master, other_pin))
                    sinks += net in output_ports
                    fanouts.append((sinks, instance.name, pin, net))
    except netlist.ParseError as error:
        print("FAIL fanout: %s" % error)
        return 1
    if not fanouts:
        print("FAIL fanout: no register in %s" % args.netlist)
        return 1

    fanouts.sort(reverse=True)
    over = [item for item in fanouts if item[0] > args.limit]
    for sinks, name, pin, net in over[:args.list]:
        print("  %4d sinks  %s/%s (net %s)" % (sinks, name.lstrip("\\"), pin, net.lstrip("\\")))
    if len(over) > args.list:
        print("  ... and %d more" % (len(over) - args.list))
    worst = fanouts[0]
    print("%s fanout: %d register outputs, %d over %d sinks, largest %d (%s)"
          % ("FAIL" if over else "PASS", len(fanouts), len(over), args.limit, worst[0], worst[1].lstrip("\\")))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
