#!/usr/bin/env python3
"""Liberty model of the block against the block's own port timing at the same corner."""
# Bad input: make check-views-timing-bad, which shifts one setup table of a copy of the SS model
import argparse
import collections
import sys

import liberty

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "delay": ("cell_rise", "cell_fall")}


class FigureError(Exception):
    pass


def read_figures(path):
    """Operating points and port figures written by views_timing.tcl."""
    corner = None
    points = {}
    figures = {}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "point" and len(words) == 6 and words[2] == "transition" and words[4] == "load":
                points[words[1]] = (float(words[3]), float(words[5]))
            elif words[0] == "arc" and len(words) == 7 and words[1] in points:
                point, port, clock, kind, edge, value = words[1:]
                figures[(point, port, clock, kind, edge)] = float(value)
            elif words == ["end"]:
                ended = True
            else:
                raise FigureError("%s:%d: unread line %r" % (path, number, line.strip()))
    if not ended or corner is None or not points:
        raise FigureError("%s is incomplete" % path)
    return corner, points, figures


def model_figures(library_path, points, ports):
    """The same figures looked up in the model, as a timer reads its arcs."""
    library = liberty.parse(open(library_path).read())
    templates = liberty.templates(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise liberty.ParseError("%d cells in %s" % (len(cells), library_path))
    figures = {}
    unmatched = []
    for name, pin in sorted(liberty.pins(cells[0]).items()):
        if not name.startswith(ports):
            continue
        load = float(pin.attributes.get("capacitance", 0.0))
        groups = collections.defaultdict(list)
        for timing in pin.children("timing"):
            kind = KINDS.get(timing.attributes.get("timing_type", "combinational"))
            clock = timing.attributes.get("related_pin")
            if kind is None or clock is None:
                unmatched.append("%s: %s arc from %s" % (name, timing.attributes.get("timing_type", "combinational"),
                                                         clock))
                continue
            groups[(clock, kind)].append(timing)
        for (clock, kind), timings in groups.items():
            for point, (transition, external) in points.items():
                where = {"related_pin_transition": transition, "constrained_pin_transition": transition,
                         "input_net_transition": transition, "total_output_net_capacitance": load + external}
                for edge, table in zip(("rise", "fall"), TABLES[kind]):
                    values = [liberty.Table(timing.children(table)[0], templates).lookup(**where)
                              for timing in timings if timing.children(table)]
                    if not values:
                        unmatched.append("%s: %s arc from %s has no %s table" % (name, kind, clock, table))
                        continue
                    # A timer takes the worst of parallel constraint arcs, and the latest and earliest of
                    # parallel delay arcs for its late and early paths.
                    if kind == "delay":
                        figures[(point, name, clock, "late", edge)] = max(values)
                        figures[(point, name, clock, "early", edge)] = min(values)
                    else:
                        figures[(point, name, clock, kind, edge)] = max(values)
    return figures, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="port timing of the block, from views_timing.tcl")
    parser.add_argument("--liberty", required=True, help="the model at the same corner")
    parser.add_argument("--ports", nargs="+", default=["tx_", "obs_", "reg_"], help="port name prefixes")
    parser.add_argument("--derate", type=float, required=True, help="OCV derate of cell delays, percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    try:
        corner, points, block = read_figures(args.figures)
        model, unmatched = model_figures(args.liberty, points, tuple(args.ports))
    except (OSError, ValueError, KeyError, IndexError, FigureError, liberty.ParseError) as error:
        print("FAIL views timing: %s" % error)
        return 1

    # The model's delay arcs carry no OCV derate, while its constraints already hold the block's. A timer
    # derates the delay arcs of a cell and never its constraints, so the top sees the model's delays
    # scaled as below, and they are compared so.
    scale = {"late": 1 + args.derate / 100, "early": 1 - args.derate / 100, "setup": 1.0, "hold": 1.0}

    failures = ["%s: in the model only" % " ".join(key[1:]) for key in sorted(set(model) - set(block))]
    failures += ["%s: in the block only" % " ".join(key[1:]) for key in sorted(set(block) - set(model))]
    failures += ["%s, which the block has not" % text for text in unmatched]
    worst = {}
    for key in sorted(set(model) & set(block)):
        point, port, clock, kind, edge = key
        difference = model[key] * scale[kind] - block[key]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge, point)
        if abs(difference) > args.tolerance:
            failures.append("%s %s %s at point %s: model %.2f ps, block %.2f ps" % (
                port, kind, edge, point, model[key] * scale[kind], block[key]))

    print("  %s: %d figures at %s" % (corner, len(set(model) & set(block)), ", ".join(
        "%s ps and %s fF" % (transition, load) for transition, load in points.values())))
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            difference, port, edge, point = worst[kind]
            print("  %-5s largest difference %+.2f ps (%s %s, point %s)" % (kind, difference, port, edge, point))
    for line in failures[:20]:
        print("  " + line)
    if len(failures) > 20:
        print("  ... and %d more" % (len(failures) - 20))
    passed = not failures and len(worst) == 4
    largest = max((abs(entry[0]) for entry in worst.values()), default=float("nan"))
    print("%s views timing %s: largest difference %.2f ps (limit %.1f ps), %d failures" % (
        "PASS" if passed else "FAIL", corner, largest, args.tolerance, len(failures)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
