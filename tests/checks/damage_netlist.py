#!/usr/bin/env python3
"""Copy a netlist with one planted fault, to see a netlist check fail."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan  # noqa: E402
import netlist  # noqa: E402


def statement_span(text, name):
    """Start and end of the instance statement of one instance."""
    match = re.search(r"(?m)^\s*\w+\s+%s\s*\(" % re.escape(name), text)
    if not match:
        raise SystemExit("no instance %s" % name)
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, name, pin, old, new):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(old)), ".%s(%s)" % (pin, new), text[start:end])
    if count != 1:
        raise SystemExit("pin %s of %s is not on %s" % (pin, name, old))
    return text[:start] + statement + text[end:]


def declare(text, wires, cells):
    """Add wires after the port declarations and cells before endmodule."""
    first_wire = re.search(r"(?m)^\s*wire\s", text)
    text = text[:first_wire.start()] + "".join(" wire %s;\n" % wire for wire in wires) + text[first_wire.start():]
    end = text.rindex("endmodule")
    return text[:end] + "".join(cells) + text[end:]


def port_driver(design, library, port):
    for instance in design.instances:
        for pin, nets in instance.pins.items():
            if port in nets and library.is_output(instance.master, pin):
                return instance, pin
    raise SystemExit("nothing drives %s" % port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--delay", metavar="PORT", help="one more register stage in front of an output port")
    fault.add_argument("--float", metavar="PORT", help="leave an output port undriven")
    fault.add_argument("--skip-scan", metavar="CHAIN", type=int, help="take one flop out of a scan chain")
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    text = open(args.netlist).read()
    design = netlist.read_netlist(args.netlist)
    library = netlist.read_library(args.liberty_dir)

    if args.delay or args.float:
        port = args.delay or args.float
        driver, pin = port_driver(design, library, port)
        text = reconnect(text, driver.name, pin, port, "damage_d")
        if args.delay:
            text = declare(text, ["damage_d", "damage_qn"], [
                " DFFHQNx1_ASAP7_75t_R damage_stage (.CLK(%s), .D(damage_d), .QN(damage_qn));\n" % args.clock,
                " INVx1_ASAP7_75t_R damage_inverter (.A(damage_qn), .Y(%s));\n" % port])
        else:
            text = declare(text, ["damage_d"], [])
        what = "%s %s" % ("delayed" if args.delay else "floated", port)
    else:
        flops, _, _, reason = check_scan.trace(design, library, design.net_pins(), "scan_in[%d]" % args.skip_scan)
        if reason or len(flops) < 12:
            raise SystemExit("chain %d: %s" % (args.skip_scan, reason or "too short"))
        instances = {instance.name: instance for instance in design.instances}
        skipped, following = instances[flops[10]], instances[flops[11]]
        text = reconnect(text, following.name, "SI", following.pins["SI"][0], skipped.pins["SI"][0])
        what = "chain %d without %s" % (args.skip_scan, skipped.name.lstrip("\\"))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print("wrote %s: %s" % (args.out, what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
