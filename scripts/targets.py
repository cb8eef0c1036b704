#!/usr/bin/env python3
"""Hold a level's layout to the targets of the requirements that sign-off does not measure."""

import argparse
import glob
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEFS = sorted(glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef")))

SLVT_SHARE_MAX = 25.0
UTILIZATION = {"field_search": 54.0, "xp_cache": 52.0}
UTILIZATION_TOLERANCE = 1.0
PARTITIONS = ("field_search", "xp_cache")
CHANNEL_MAX = 12.0
SENSOR_MASTER = "droop_temp_sensor"
SENSOR_DISTANCE_MAX = 20.0
SENSOR_HALO = 4.0
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unchecked(Exception):
    pass


def read_lefs(paths):
    """Macro sizes and classes, site heights, routing layer widths and fixed vias."""
    macros, sites, widths, vias = {}, {}, {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            block = re.search(r"CLASS (BLOCK|PAD|RING|COVER)", match.group(2)) is not None
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
        for name, height in re.findall(r"^SITE (\S+)\b.*?SIZE [\d.]+ BY ([\d.]+)", text, re.S | re.M):
            sites.setdefault(name, float(height))
        for match in re.finditer(r"^LAYER (\S+)\s+TYPE ROUTING\b(.*?)^END \1\s*$", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.S | re.M):
            rects = []
            for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", match.group(2), re.S):
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
                    rects.append((layer,) + tuple(float(value) for value in rect))
            vias[match.group(1)] = rects
    return macros, sites, widths, vias


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, macros, sites, widths, vias):
    if not os.path.isfile(path):
        raise Unchecked("no DEF %s" % path)
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_text)]
    design = {"units": units, "components": {}, "rows": [], "nets": [],
              "die": (min(p[0] for p in points), min(p[1] for p in points),
                      max(p[0] for p in points), max(p[1] for p in points))}

    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        if site not in sites:
            raise Unchecked("no LEF for site %s" % site)
        x0, y0 = int(x) / units, int(y) / units
        design["rows"].append((x0, y0, x0 + int(count) * int(step) / units, y0 + sites[site]))

    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in macros:
            raise Unchecked("no LEF for %s, the master of %s" % (master, name))
        width, height, block = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        design["components"][name.replace("\\", "")] = {
            "master": master, "block": block, "box": (x0, y0, x0 + width, y0 + height)}

    # fixed vias of the DEF: rectangles, or a rule's cut array and enclosures
    for statement in section(text, "VIAS").split(";"):
        name = re.search(r"- (\S+)", statement)
        if not name:
            continue
        rects = [(layer,) + tuple(int(value) / units for value in values)
                 for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            cut = [int(v) / units for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", statement).groups()]
            spacing = [int(v) / units for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", statement).groups()]
            enclosure = [int(v) / units for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
            bottom, cut_layer, top = layers.groups()
            rects = [(bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
                     (cut_layer, -half_x, -half_y, half_x, half_y),
                     (top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]
        vias[name.group(1)] = rects

    # the widest rule of each layer, for wires of non-default rules
    for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", section(text, "NONDEFAULTRULES")):
        widths[layer] = max(widths.get(layer, 0.0), int(width) / units)

    for statement in section(text, "NETS").split(";"):
        name = re.search(r"- (\S+)", statement)
        if name and re.search(r"\+ (ROUTED|FIXED|COVER)\b", statement):
            design["nets"].append((name.group(1).replace("\\", ""), wire_shapes(statement, units, widths, vias)))
    return design


def wire_shapes(statement, units, widths, vias):
    """Rectangles of a net's wires and vias, each with its layer."""
    shapes = []
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer, point, index = None, None, 0

    def coordinates(start):
        end = tokens.index(")", start)
        return tokens[start + 1:end], end + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer, point = tokens[index + 1], None
            index += 2
        elif token == "(" and layer is None:
            values, index = coordinates(index)
        elif token == "(":
            values, index = coordinates(index)
            x = point[0] if values[0] == "*" else int(values[0]) / units
            y = point[1] if values[1] == "*" else int(values[1]) / units
            if point is not None:
                half = widths.get(layer, 0.0) / 2
                shapes.append((layer, min(point[0], x) - half, min(point[1], y) - half,
                               max(point[0], x) + half, max(point[1], y) + half))
            point = (x, y)
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "RECT":
            values, index = coordinates(index + 1)
            dx0, dy0, dx1, dy1 = (int(value) / units for value in values)
            shapes.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
        elif token == "VIRTUAL":
            values, index = coordinates(index + 1)
            point = (int(values[0]) / units, int(values[1]) / units)
        elif token == "+":
            layer, point = None, None
            index += 1
        elif layer is not None and point is not None:
            if token not in vias:
                raise Unchecked("via %s is defined in no LEF or DEF" % token)
            metals = []
            for via_layer, x0, y0, x1, y1 in vias[token]:
                shapes.append((via_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                if via_layer.startswith("M") and via_layer not in metals:
                    metals.append(via_layer)
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            index += 1
        else:
            index += 1
    return shapes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_area(path, macros):
    """Standard cell and macro area of a netlist."""
    if not path or not os.path.isfile(path):
        raise Unchecked("no synthesized netlist %s" % path)
    cells = blocks = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master not in macros:
            raise Unchecked("no LEF for %s in %s" % (master, path))
        width, height, block = macros[master]
        if block:
            blocks += width * height
        else:
            cells += width * height
    return cells, blocks


def slvt_share(design):
    counts = {}
    for component in design["components"].values():
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", component["master"])
        if component["block"] or PHYSICAL_ONLY.match(component["master"]) or not match:
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise Unchecked("the DEF holds no standard cell")
    share = 100.0 * counts.get("SL", 0) / total
    mix = ", ".join("%s %d" % (vt, counts[vt]) for vt in sorted(counts))
    return share <= SLVT_SHARE_MAX, "%.1f%% of %d cells are SLVT (%s), at most %.0f%%" % (share, total, mix, SLVT_SHARE_MAX)


def utilization(design, level, netlist, macros):
    """Synthesized cells and macros over the core, which the rows and macros span."""
    boxes = design["rows"] + [c["box"] for c in design["components"].values() if c["block"]]
    if not design["rows"]:
        raise Unchecked("the DEF has no rows")
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, blocks = cell_area(netlist, macros)
    start = 100.0 * (cells + blocks) / core_area
    target = UTILIZATION[level]
    return abs(start - target) <= UTILIZATION_TOLERANCE, \
        "%.1f%% at the floorplan (%.1f um2 of cells, %.1f um2 of macros, core %.2f x %.2f um), target %.0f%% within %.0f" \
        % (start, cells, blocks, core[2] - core[0], core[3] - core[1], target, UTILIZATION_TOLERANCE)


def channels(design):
    """Gaps between facing partitions; those whose lane across the die holds no top macro are plain channels."""
    partitions = {name: c["box"] for name, c in design["components"].items() if c["master"] in PARTITIONS}
    if len(partitions) < 2:
        raise Unchecked("the DEF holds %d partition instances" % len(partitions))
    top_macros = {name: c["box"] for name, c in design["components"].items()
                  if c["block"] and c["master"] not in PARTITIONS}
    found = []
    for west_name, west in sorted(partitions.items()):
        for east_name, east in sorted(partitions.items()):
            for axis in (0, 1):
                other = 1 - axis
                if east[axis] < west[axis + 2] or west_name == east_name:
                    continue
                low, high = max(west[other], east[other]), min(west[other + 2], east[other + 2])
                if high <= low:
                    continue
                gap = [0.0] * 4
                gap[axis], gap[axis + 2], gap[other], gap[other + 2] = west[axis + 2], east[axis], low, high
                if any(overlap(gap, box) for name, box in partitions.items() if name not in (west_name, east_name)):
                    continue
                lane = list(design["die"])
                lane[axis], lane[axis + 2] = gap[axis], gap[axis + 2]
                held = sorted(name for name, box in top_macros.items() if overlap(lane, box))
                found.append((west_name, east_name, gap[axis + 2] - gap[axis], held))

    plain = [entry for entry in found if not entry[3]]
    for west, east, width, held in found:
        kind = "top region with %s" % ", ".join(held) if held else "plain channel"
        print("  %s | %s: %.2f um, %s" % (west, east, width, kind))
    wide = [entry for entry in plain if entry[2] > CHANNEL_MAX + 1e-6]
    for west, east, width, _ in wide:
        print("FAIL channel %s | %s: %.2f um, above %.0f um" % (west, east, width, CHANNEL_MAX))
    if not plain:
        raise Unchecked("no plain channel between partitions")
    widest = max(plain, key=lambda entry: entry[2])
    return not wide, "%d plain channels, the widest %.2f um (%s | %s), at most %.0f um" \
        % (len(plain), widest[2], widest[0], widest[1], CHANNEL_MAX)


def sensor(design):
    """The sensor's name and the box of its halo."""
    sensors = [(name, c["box"]) for name, c in design["components"].items() if c["master"] == SENSOR_MASTER]
    if len(sensors) != 1:
        raise Unchecked("the DEF holds %d instances of %s" % (len(sensors), SENSOR_MASTER))
    name, box = sensors[0]
    return name, (box[0] - SENSOR_HALO, box[1] - SENSOR_HALO, box[2] + SENSOR_HALO, box[3] + SENSOR_HALO)


def sensor_position(design):
    name, halo = sensor(design)
    die = design["die"]
    centre = ((halo[0] + halo[2]) / 2, (halo[1] + halo[3]) / 2)
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    distance = math.hypot(centre[0] - middle[0], centre[1] - middle[1])
    return distance <= SENSOR_DISTANCE_MAX, "%s centre (%.2f, %.2f) is %.2f um from the die centre (%.2f, %.2f), " \
        "at most %.0f um" % (name, centre[0], centre[1], distance, middle[0], middle[1], SENSOR_DISTANCE_MAX)


def sensor_halo(design):
    name, halo = sensor(design)
    inside = sorted(other for other, c in design["components"].items() if other != name and overlap(halo, c["box"]))
    for other in inside[:20]:
        print("  %s (%s) lies in the halo" % (other, design["components"][other]["master"]))
    return not inside, "%d instances within %.0f um of %s" % (len(inside), SENSOR_HALO, name)


def sensor_routing(design):
    name, halo = sensor(design)
    if not any(shapes for _, shapes in design["nets"]):
        raise Unchecked("the DEF holds no signal routing")
    crossing = []
    for net, shapes in design["nets"]:
        layers = sorted({shape[0] for shape in shapes if shape[0] in BLOCKED_LAYERS and overlap(halo, shape[1:])})
        if layers:
            crossing.append((net, layers))
    for net, layers in crossing[:20]:
        print("  net %s crosses the sensor or its halo on %s" % (net, " ".join(layers)))
    return not crossing, "%d signal nets on %s over %s and its halo" % (len(crossing), " ".join(BLOCKED_LAYERS), name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's latest DEF")
    parser.add_argument("--netlist", help="the level's synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition or a macro beyond the kit's")
    args = parser.parse_args()

    try:
        macros, sites, widths, vias = read_lefs(PLATFORM_LEFS + args.lef)
        design = read_def(args.def_file, macros, sites, widths, vias)
    except (Unchecked, OSError, AttributeError) as reason:
        print("FAIL %s: cannot be checked: %s" % (args.level, reason))
        print("targets %s: not checked" % args.level)
        return 1

    checks = [("slvt_share", lambda: slvt_share(design))]
    if args.level in UTILIZATION:
        checks.append(("utilization", lambda: utilization(design, args.level, args.netlist, macros)))
    if args.level not in PARTITIONS:
        checks += [("channels", lambda: channels(design)),
                   ("sensor_position", lambda: sensor_position(design)),
                   ("sensor_halo", lambda: sensor_halo(design)),
                   ("sensor_routing", lambda: sensor_routing(design))]

    failed = 0
    for name, check in checks:
        try:
            passed, text = check()
        except Unchecked as reason:
            passed, text = False, "cannot be checked: %s" % reason
        failed += not passed
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
    print("targets %s: %d pass, %d fail" % (args.level, len(checks) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
