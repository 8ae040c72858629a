#!/usr/bin/env python3
"""Copy a hand-off view with a planted fault or two, to see a view check fail."""
import argparse
import re
import sys


def move_pin(text, pin, nm):
    """Move every RECT of one LEF pin up by some nm."""
    match = re.search(r"(?ms)^\s*PIN %s\s*$(.*?)^\s*END %s\s*$" % (re.escape(pin), re.escape(pin)), text)
    if not match:
        raise SystemExit("no pin %s in the LEF" % pin)

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
        return "%sRECT %g %g %g %g ;" % (rect.group(1), x1, y1 + nm / 1000, x2, y2 + nm / 1000)

    body, count = re.subn(r"(\s)RECT\s+([-\d.\s]+?)\s*;", shift, match.group(1))
    if count == 0:
        raise SystemExit("pin %s has no RECT" % pin)
    return text[:match.start(1)] + body + text[match.end(1):]


def grow_size(text, nm):
    text, count = re.subn(r"SIZE ([\d.]+) BY ([\d.]+) ;",
                          lambda size: "SIZE %g BY %s ;" % (float(size.group(1)) + nm / 1000, size.group(2)), text, 1)
    if count != 1:
        raise SystemExit("no SIZE in the LEF")
    return text


def shift_setup(text, pin, ps):
    """Add some ps to every value of one pin's setup tables."""
    start = text.find('pin("%s")' % pin)
    if start < 0:
        raise SystemExit("no pin %s in the Liberty" % pin)
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    setup = body.find("timing_type : setup_rising;")
    if setup < 0:
        raise SystemExit("pin %s has no setup arc" % pin)
    tables_end = body.find("\n      }", setup)

    def shift(values):
        return "".join("%.2f" % (float(part) + ps) if re.fullmatch(r"-?[\d.]+", part) else part
                       for part in re.split(r"([,\"\\\s]+)", values.group(0)))

    tables = re.sub(r'"[-\d.,]+"', shift, body[setup:tables_end])
    return text[:start] + body[:setup] + tables + body[tables_end:] + text[end:]


def rename_port(text):
    """Put the first port load on a port that the netlist does not have."""
    match = re.search(r"(?m)^set_load .*\[get_ports \{([^}]*)\}\]", text)
    if not match:
        raise SystemExit("no port load in the SDC")
    print("renamed %s to %s_old in one set_load" % (match.group(1), match.group(1)))
    return text[:match.end(1)] + "_old" + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-pin", metavar="PIN", help="LEF: move a pin")
    parser.add_argument("--nm", type=float, default=48, help="LEF: by this much, one M4 track by default")
    parser.add_argument("--grow-size", metavar="NM", type=float, help="LEF: widen the macro")
    parser.add_argument("--shift-setup", metavar="PIN", help="Liberty: raise a pin's setup tables")
    parser.add_argument("--ps", type=float, default=5, help="Liberty: by this much")
    parser.add_argument("--rename-port", action="store_true", help="SDC: rename the port of one load")
    args = parser.parse_args()

    text = open(args.view).read()
    if args.move_pin:
        text = move_pin(text, args.move_pin, args.nm)
    if args.grow_size:
        text = grow_size(text, args.grow_size)
    if args.shift_setup:
        text = shift_setup(text, args.shift_setup, args.ps)
    if args.rename_port:
        text = rename_port(text)
    with open(args.out, "w") as out:
        out.write(text)
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
