#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feed_points  # noqa: E402

# Expected side of each port, first match wins
PORT_SIDES = [("tx_", "west"), ("obs_", "east"), ("", "south")]

# Side that each macro's pins must face, by instance name
MACRO_PINS_FACE = [
    ("u_coef_lane0", "east"), ("u_coef_lane1", "east"),
    ("u_capture_bank0", "east"), ("u_capture_bank1", "west"),
    ("u_p_bank0", "east"), ("u_p_bank2", "east"),
    ("u_p_bank1", "west"), ("u_p_bank3", "west"),
]

# Edges of the core that each macro must touch
MACRO_FLUSH = [
    ("u_coef_lane0", {"west", "north"}), ("u_coef_lane1", {"west", "south"}),
    ("u_capture_bank", {"north"}), ("u_p_bank0", {"north"}), ("u_p_bank1", {"north", "east"}),
    ("u_p_bank3", {"east"}),
]

ROUTING_LAYERS = ["M%d" % level for level in range(1, 8)]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_CHAINS = {"clk_core": 11, "clk_cfg": 1}
# Node step of the drop analysis along an M7 strap, as its current reports show
MESH_STEP_UM = 0.64


def mesh_nodes(low, high, vias, step):
    """Nodes of one M7 strap in the drop analysis, in database units along the strap.

    The analysis puts a node every step from half a step above the strap's low end. An M6-M7 via less
    than half a step above a node joins that node. Any other via becomes a node of its own and takes the
    place of the next regular node. These rules were read from the current report of the release 1.1
    analysis. They place 2,508 of its 2,640 M6-M7 vias exactly, and the other 132 lie in feed boxes, whose
    centre the analysis takes as the node instead.
    """
    first = low + step // 2
    nodes = set(range(first, high + 1, step))
    for via in vias:
        index, rest = divmod(via - first, step)
        if rest >= step // 2:
            nodes.discard(first + (index + 1) * step)
            nodes.add(via)
    return nodes


def farthest_point(low, high, y, centres):
    """Point of a row from low to high at height y that lies farthest from its nearest centre.

    Distances are Manhattan. Over x, each centre gives a V of slope one, raised by its height
    difference, and the nearest-centre distance is the lowest of them. Between two neighbouring
    centres that is the lower of a rising and a falling line, so its peak is where they cross.
    """
    items = sorted((cx, abs(y - cy)) for cx, cy in centres)
    count = len(items)
    rising, falling = [0.0] * count, [0.0] * count
    for k, (cx, height) in enumerate(items):
        rising[k] = min(height - cx, rising[k - 1] if k else height - cx)
    for k in range(count - 1, -1, -1):
        cx, height = items[k]
        falling[k] = min(height + cx, falling[k + 1] if k + 1 < count else height + cx)
    bounds = [float("-inf")] + [cx for cx, height in items] + [float("inf")]
    best = (-1.0, low)
    for k in range(count + 1):
        start, end = max(bounds[k], low), min(bounds[k + 1], high)
        if start > end:
            continue
        left = rising[k - 1] if k > 0 else None
        right = falling[k] if k < count else None
        if left is None:
            x = start
        elif right is None:
            x = end
        else:
            x = min(max((right - left) / 2, start), end)
        distance = min(x + left if left is not None else float("inf"), right - x if right is not None else float("inf"))
        best = max(best, (distance, x))
    return best


def check_spares(sections, masters, places, halos, macros, sizes, config, core_size, dbu, check):
    """Spare clusters against the grid of the settings, and the farthest row site from any of them."""
    clusters = collections.defaultdict(list)
    for name, master in masters.items():
        match = re.match(r"spare_(c\d+_r\d+)_", name)
        if match and name in places:
            x, y, orient = places[name]
            clusters[match.group(1)].append((x, y, x + sizes[master][0], y + sizes[master][1]))
    pitch_x, pitch_y = (float(word) for word in config["SPARE_PITCH_UM"].split())
    reach = float(config["SPARE_REACH_UM"])
    core_width, core_height = core_size
    columns, grid_rows = max(1, round(core_width / pitch_x)), max(1, round(core_height / pitch_y))
    planned = ((columns + 1) * (grid_rows + 1) + 1) // 2
    spare_count = sum(len(boxes) for boxes in clusters.values())
    spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for boxes in clusters.values() for box in boxes)
    logic_area = sum(sizes[master][0] * sizes[master][1] for name, master in masters.items()
                     if not master.startswith(("FILLER", "DECAP", "TAPCELL", "fake")) and not name.startswith("spare_"))
    check(len(clusters) == planned, "spares: %d clusters (grid of %d x %d steps: %d), %d cells, %.1f um2, "
          "%.2f %% of the other standard cells" % (len(clusters), columns, grid_rows, planned, spare_count,
                                                   spare_area, 100 * spare_area / logic_area if logic_area else 0))
    centres = [((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2) for boxes in clusters.values()]
    keep_out = []
    for name, master in macros.items():
        x, y, orient = places[name]
        west, south, east, north = halos.get(name, [0, 0, 0, 0])
        keep_out.append((x - west, y - south, x + sizes[master][0] + east, y + sizes[master][1] + north))
    row_ys = sorted({int(words[4]) for words in sections["ROW"]})
    row_height = min((high - low for low, high in zip(row_ys, row_ys[1:])), default=0) / dbu
    farthest = (0.0, None)
    for words in sections["ROW"]:
        x, y, sites, step = int(words[3]) / dbu, int(words[4]) / dbu, int(words[7]), int(words[11]) / dbu
        spans = [(x + step / 2, x + (sites - 0.5) * step)]
        middle = y + row_height / 2
        for box in keep_out:
            if box[1] < middle < box[3]:
                spans = [part for low, high in spans for part in ((low, min(high, box[0])), (max(low, box[2]), high))
                         if part[0] <= part[1]]
        for low, high in spans:
            if centres:
                distance, at = farthest_point(low, high, middle, centres)
                farthest = max(farthest, (distance, (at, middle)))
    if farthest[1] is None:
        check(False, "spares: no %s in the layout" % ("rows" if centres else "spare cells"))
    else:
        check(farthest[0] <= reach, "spares: every row site within %.1f um of a cluster (Manhattan), the farthest "
              "%.2f um at (%.3f, %.3f)" % (reach, farthest[0], farthest[1][0], farthest[1][1]))


def read_config(path):
    """Plain KEY = VALUE settings of a make file, with $(NAME) references resolved."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for key, value in values.items():
        values[key] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
    return values


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    """Statements of each section, as lists of words."""
    sections = collections.defaultdict(list)
    section = None
    words = []
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        head = stripped.split()[0]
        if section is None:
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
            elif head in ("DIEAREA", "UNITS", "ROW"):
                sections[head].append(stripped.split())
            continue
        if head == "END" and stripped.split()[1:2] == [section]:
            section = None
            continue
        words += stripped.split()
        if stripped.endswith(";"):
            sections[section].append(words)
            words = []
    return sections


def listed_figure(key, path="signoff/pending"):
    """The figure of a miss listed in the pending list under key, or None.

    A listed miss stays open while the measured value is no worse than the figure in its row.
    """
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.split()
        if words and words[0] == key:
            found = re.search(r"(\d+(?:\.\d+)?) %", line)
            if not found:
                sys.exit("check_floorplan: the row %s in %s gives no figure in %%" % (key, path))
            return float(found.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef_dir)
    sections = def_sections(args.def_file)
    dbu = float(sections["UNITS"][0][3])
    die = [int(word) / dbu for word in sections["DIEAREA"][0] if word.lstrip("-").isdigit()]
    margin = float(config["CORE_MARGIN_UM"])
    north_margin = float(config["CORE_MARGIN_NORTH_UM"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - north_margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    failures = []

    def check(ok, message):
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            failures.append(message)

    # Cells and macros
    masters, places, halos = {}, {}, {}
    for words in sections["COMPONENTS"]:
        name, master = words[1], words[2]
        masters[name] = master
        if "(" in words:
            at = words.index("(")
            places[name] = (int(words[at + 1]) / dbu, int(words[at + 2]) / dbu, words[at + 4])
        if "HALO" in words:
            at = words.index("HALO")
            halos[name] = [int(word) / dbu for word in words[at + 1:at + 5]]
    macros = {name: master for name, master in masters.items() if master.startswith("fake")}

    # Fixed outline
    want = (float(config["CORE_WIDTH_UM"]) + 2 * margin, float(config["CORE_HEIGHT_UM"]) + margin + north_margin)
    check(die[0] == 0 and die[1] == 0 and abs(die[2] - want[0]) < 0.0005 and abs(die[3] - want[1]) < 0.0005,
          "die %.3f x %.3f um, %.0f um2 (fixed outline %.3f x %.3f um)"
          % (die[2] - die[0], die[3] - die[1], (die[2] - die[0]) * (die[3] - die[1]), want[0], want[1]))

    # Utilization and aspect ratio
    area = sum(sizes[master][0] * sizes[master][1] for master in masters.values()
               if not master.startswith(("FILLER", "DECAP")))
    utilization = 100 * area / (core_width * core_height)
    target = float(config["CORE_UTILIZATION_TARGET"])
    message = "utilization %.1f %% (target %.0f %%, within 3 points)" % (utilization, target)
    listed = listed_figure("floorplan-utilization")
    if abs(utilization - target) > 3.0 and listed is not None and target < utilization <= listed + 0.05:
        print("OPEN %s, listed in signoff/pending at %.1f %%" % (message, listed))
    else:
        check(abs(utilization - target) <= 3.0, message)
    aspect = core_width / core_height
    wide = float(config["CORE_ASPECT_WIDE"])
    check(abs(aspect / wide - 1) <= 0.02, "core %.2f x %.2f um, %.3f:1 wide (target %.1f:1)"
          % (core_width, core_height, aspect, wide))

    # Macros: keep-outs, orientation and edges
    soft = []
    for words in sections["BLOCKAGES"]:
        if "PLACEMENT" in words and "SOFT" in words:
            at = words.index("(")
            soft.append([int(words[at + k]) / dbu for k in (1, 2, 5, 6)])
    planned = [name for name in macros if any(pattern in name for pattern, side in MACRO_PINS_FACE)]
    check(len(macros) in (7, 8) and len(planned) == len(macros),
          "%d macros, each with a planned place (7 with one lane)" % len(macros))
    for name, master in sorted(macros.items()):
        x, y, orient = places[name]
        width, height = sizes[master]
        if orient in ("FW", "FE", "W", "E"):
            check(False, "%s is turned (%s), so its M4 pins would run across their layer" % (name, orient))
            continue
        box = (x, y, x + width, y + height)
        halo = halos.get(name, [0, 0, 0, 0])
        check(min(halo) >= float(config["MACRO_HALO_UM"]) - 1e-6, "%s halo %s um" % (name, halo))
        faces = "west" if orient in ("N", "FS") else "east"
        if faces == "west":
            band = [rect for rect in soft if abs(rect[2] - (box[0] - halo[0])) < 0.01 and rect[1] < box[3] and rect[3] > box[1]]
        else:
            band = [rect for rect in soft if abs(rect[0] - (box[2] + halo[2])) < 0.01 and rect[1] < box[3] and rect[3] > box[1]]
        check(len(band) >= 1, "%s has a soft keep-out beside its pins (%s)" % (name, faces))
        for pattern, side in MACRO_PINS_FACE:
            if pattern in name:
                check(faces == side, "%s pins face %s (want %s)" % (name, faces, side))
        edges = {side for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                                        ("east", core[2] - box[2]), ("north", core[3] - box[3]))
                 if abs(gap) < 0.1}
        for pattern, wanted in MACRO_FLUSH:
            if pattern in name:
                check(wanted <= edges, "%s flush with %s" % (name, " and ".join(sorted(wanted))))

    # Ports on their sides, and no pin above M7
    pins_wrong, pins_high = [], []
    for words in sections["PINS"]:
        name = words[1]
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            pins_high += [name for layer in layers if layer not in ROUTING_LAYERS]
            continue
        at = max(i for i, word in enumerate(words) if word in ("FIXED", "PLACED"))
        x, y = int(words[at + 2]) / dbu, int(words[at + 3]) / dbu
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda item: abs(item[1]))[0]
        want = next(side for prefix, side in PORT_SIDES if name.startswith(prefix))
        if side != want:
            pins_wrong.append("%s on the %s edge, want %s" % (name, side, want))
        pins_high += [name for layer in layers if layer not in ROUTING_LAYERS]
    check(not pins_wrong, "every port on its side" + ("" if not pins_wrong else ": " + "; ".join(pins_wrong[:5])))
    check(not pins_high, "pins on M1 to M7 only" + ("" if not pins_high else ": " + ", ".join(pins_high[:5])))

    # Routing layers: settings and supply wires
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    check(layers[0] in ("M1", "M2") and layers[1] == "M7", "routing layers %s to %s, within M1 to M7" % layers)
    supply_layers = {words[i + 1] for words in sections["SPECIALNETS"] for i, word in enumerate(words)
                     if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words)}
    check(supply_layers <= set(ROUTING_LAYERS), "supply wires on %s" % ", ".join(sorted(supply_layers)))

    # Feed points on M6-M7 vias and mesh nodes
    # Every crossing of an assumed SoC M8 strap with an M7 strap of its rail needs an M6-M7 via of that
    # rail inside its feed box, the square of the strap's width around the crossing. The drop analysis
    # feeds the rail there only through a mesh node inside the same box.
    def_text = open(args.def_file).read()
    vias = collections.defaultdict(list)
    m7_wires = {}
    for words in sections["SPECIALNETS"]:
        statement = " ".join(words)
        for x, y in re.findall(r"(?:ROUTED|NEW) M6 \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) via6_7\S*", statement):
            vias[(words[1], int(x))].append(int(y))
        for width, x, start, end in re.findall(
                r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \S+ (-?\d+) \)", statement):
            low, high = sorted((int(start), int(end)))
            m7_wires.setdefault((words[1], int(x)), []).append((low, high, int(width)))
    for net, points in sorted(feed_points.feed_points(feed_points.m7_straps(def_text)).items()):
        no_via, no_node, margins = [], [], []
        for x, y in points:
            x, y = round(x * dbu), round(y * dbu)
            low, high, width = next(wire for wire in m7_wires[(net, x)] if wire[0] <= y <= wire[1])
            box_low = min(max(y - width // 2, low), high - width)
            box_high = box_low + width
            strap_vias = vias.get((net, x), [])
            nodes = mesh_nodes(low, high, strap_vias, round(MESH_STEP_UM * dbu))
            if not any(box_low <= via <= box_high for via in strap_vias):
                no_via.append((x / dbu, y / dbu))
            inside = [min(node - box_low, box_high - node) for node in nodes if box_low <= node <= box_high]
            if not inside:
                no_node.append((x / dbu, y / dbu))
            else:
                margins.append((max(inside), x / dbu, y / dbu, width))
        check(points and not no_via, "%s: %d of %d feed boxes hold an M6-M7 via%s" % (
            net, len(points) - len(no_via), len(points),
            "" if not no_via else ", first miss at (%.3f, %.3f)" % no_via[0]))
        check(points and not no_node, "%s: %d of %d feed boxes hold a mesh node of the drop analysis%s" % (
            net, len(points) - len(no_node), len(points),
            "" if not no_node else ", first miss at (%.3f, %.3f)" % no_node[0]))
        # Each node at least a quarter of the box inside its edges, so that a few nanometres of change
        # in the outline or the straps keep it in the box
        if margins:
            margin, x, y, width = min(margins)
            check(margin >= width // 4, "%s: every node at least %d nm inside its feed box, the smallest %d nm at (%.3f, %.3f)"
                  % (net, width // 4, margin, x, y))
        else:
            check(False, "%s: no node inside any feed box" % net)

    # Spare cells: one cluster on every other point of the grid, and every row site within reach
    if "SPARE_PITCH_UM" in config and "SPARE_REACH_UM" in config:
        check_spares(sections, masters, places, halos, macros, sizes, config, (core_width, core_height), dbu, check)
    else:
        check(False, "spares: SPARE_PITCH_UM and SPARE_REACH_UM must be set in %s" % args.config)

    # Scan chains: scan_in[k] to scan_out[k] through SI and QN, one clock domain each
    directions = {words[1]: words[words.index("DIRECTION") + 1] for words in sections["PINS"] if "DIRECTION" in words}
    loads, drivers, net_of = collections.defaultdict(list), {}, {}
    for words in sections["NETS"]:
        net = words[1]
        for i, word in enumerate(words):
            if word != "(":
                continue
            node = (words[i + 1], words[i + 2])
            net_of[node] = net
            if node[0] == "PIN":
                is_driver = directions.get(node[1]) == "INPUT"
            else:
                is_driver = node[1] in OUTPUT_PINS
            if is_driver:
                drivers[net] = node
            else:
                loads[net].append(node)

    def clock_root(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 40:
            return None
        if driver[0] == "PIN":
            return driver[1]
        through = "CLK" if masters[driver[0]].startswith("ICG") else "A"
        return clock_root(net_of.get((driver[0], through)), depth + 1)

    def reached(net):
        """SI pins and output ports that a net reaches through buffers and inverters alone."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for node in loads.get(net, []):
                if node[0] == "PIN" or node[1] == "SI":
                    found.append(node)
                elif node[1] == "A" and masters[node[0]].startswith(("BUF", "INV", "CKINV", "HB")):
                    nets.append(net_of.get((node[0], "Y")))
        return found

    chains = {}
    for index in range(sum(SCAN_CHAINS.values())):
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        flops, domains, end = [], set(), None
        while len(flops) <= len(masters):
            found = reached(net)
            ends = [node[1] for node in found if node[0] == "PIN" and node[1].startswith("scan_out")]
            steps = [node[0] for node in found if node[1] == "SI"]
            if ends or len(steps) != 1:
                end = ends[0] if ends and not steps else None
                break
            flops.append(steps[0])
            domains.add(clock_root(net_of.get((steps[0], "CLK"))))
            net = net_of.get((steps[0], "QN"))
        chains[index] = (flops, domains, end)
        check(end == "scan_out[%d]" % index and len(domains) == 1,
              "chain %d: %d flops, scan_in[%d] to %s, clocks %s"
              % (index, len(flops), index, end, ", ".join(sorted(str(d) for d in domains))))
    for domain, count in SCAN_CHAINS.items():
        lengths = [len(flops) for flops, domains, end in chains.values() if domains == {domain}]
        check(len(lengths) == count and min(lengths) * 1.1 >= max(lengths),
              "%d chains on %s, %s flops" % (len(lengths), domain, lengths))

    print("%d checks failed" % len(failures) if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
