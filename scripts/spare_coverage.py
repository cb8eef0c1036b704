#!/usr/bin/env python3
"""Hold a routed level's spare cells to a coverage radius and their inputs to the cluster's own tie cells."""

import argparse
import bisect
import glob
import math
import os
import re
import sys

# NumPy's BLAS starts a thread per core at import; the check uses none of them
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
PLATFORM_LEFS = [os.path.join(PLATFORM, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")] \
    + sorted(glob.glob(os.path.join(PLATFORM, "lef/fakeram*.lef")))
SEQUENTIAL_LIBERTY = os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_SEQ_%s_SS_nldm_*.lib")
FLAVOURS = ("LVT", "RVT", "SLVT")
SPARE = re.compile(r"^spare_(\d{2,})_(\S+)$")
SUPPLY = ("POWER", "GROUND")
EXAMPLES = 3
FAR = np.iinfo(np.int64).max

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\s*(?:\+|$)")
NET = re.compile(r"-\s+(\S+)((?:\s*\(\s*[^\s()]+\s+[^\s()]+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)\s*(?:\+|$)")
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|E|W|FN|FS|FE|FW)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*(?:\+.*)?$", re.S)


class Unreadable(Exception):
    pass


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable("no LEF %s" % path)
        text = open(path).read()
        for name, width, height in re.findall(r"^\s*SITE (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sites.setdefault(name, (float(width), float(height)))
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise Unreadable("macro %s in %s has no size" % (match.group(1), path))
            kind = re.search(r"^\s*CLASS ([^;]*);", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                      "class": kind.group(1).split() if kind else [], "pins": pins}
    return macros, sites


def read_register_masters():
    """Cells with an ff or latch group in the sequential Liberty of each threshold flavour."""
    masters = set()
    for flavour in FLAVOURS:
        paths = sorted(glob.glob(SEQUENTIAL_LIBERTY % flavour))
        if not paths:
            raise Unreadable("no sequential Liberty for %s in %s" % (flavour, os.path.dirname(SEQUENTIAL_LIBERTY)))
        for path in paths:
            text = open(path).read()
            cells = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)]
            starts = [start for start, _ in cells]
            found = 0
            for group in re.finditer(r"^\s*(?:ff|latch)\s*\(", text, re.M):
                index = bisect.bisect(starts, group.start()) - 1
                if index >= 0:
                    masters.add(cells[index][1])
                    found += 1
            if not found:
                raise Unreadable("no ff or latch group in %s" % path)
    return masters


def section(text, name, required=True):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise Unreadable("the DEF has no %s section" % name)
        return []
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise Unreadable("%s declares %s entries and holds %d" % (name, match.group(1), len(statements)))
    return statements


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable("no DEF %s" % path)
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable("the DEF has no UNITS DISTANCE MICRONS")
    design = {"units": int(units.group(1)), "rows": [], "components": {}, "nets": {}}

    for statement in re.findall(r"^\s*(ROW\s[^;]*);", text, re.M):
        row = ROW.match(statement.strip())
        if not row:
            raise Unreadable("unparsed ROW: %s" % " ".join(statement.split()))
        name, site, x, y, orient, columns, lines, step_x, step_y = row.groups()
        design["rows"].append((name, site, int(x), int(y), orient, int(columns or 1), int(lines or 1),
                               int(step_x or 0), int(step_y or 0)))
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")

    for statement in section(text, "COMPONENTS"):
        component = COMPONENT.match(statement)
        if not component:
            raise Unreadable("unparsed component: %s" % " ".join(statement.split())[:120])
        name, master, rest = component.groups()
        placement = PLACEMENT.search(rest)
        if not placement and re.search(r"\b(PLACED|FIXED|COVER)\b", rest):
            raise Unreadable("unparsed placement of %s: %s" % (name, " ".join(rest.split())[:120]))
        location = (int(placement.group(1)), int(placement.group(2)), placement.group(3)) if placement else None
        design["components"][name] = (master, location)

    # only the nets that reach a spare are kept
    for statement in section(text, "NETS"):
        net = NET.match(statement)
        if not net:
            raise Unreadable("unparsed net: %s" % " ".join(statement.split())[:120])
        if "spare_" in net.group(2):
            design["nets"][net.group(1)] = CONNECTION.findall(net.group(2))
    return design


def centre(location, master, macros, units):
    """Centre in half database units, so that every centre is an integer."""
    width, height = (round(size * units) for size in macros[master]["size"])
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return 2 * x + width, 2 * y + height


def site_centres(rows, sites, units):
    for row in rows:
        if row[1] not in sites:
            raise Unreadable("no LEF for site %s of %s" % (row[1], row[0]))
    size = np.array([[round(value * units) for value in sites[row[1]]] for row in rows], dtype=np.int64)
    swap = np.array([row[4] in ("E", "W", "FE", "FW") for row in rows])
    size[swap] = size[swap][:, ::-1]
    x, y, columns, lines, step_x, step_y = (np.array([row[index] for row in rows], dtype=np.int64) for index in (2, 3, 5, 6, 7, 8))
    counts = columns * lines
    row_of = np.repeat(np.arange(len(rows)), counts)
    index = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column, line = index % columns[row_of], index // columns[row_of]
    site_x = 2 * (x[row_of] + column * step_x[row_of]) + size[row_of, 0]
    site_y = 2 * (y[row_of] + line * step_y[row_of]) + size[row_of, 1]
    return site_x, site_y, row_of


def nearest(x, y, bounds):
    """Distance to the farthest spare of the nearest cluster and of the next one, and the nearest cluster.

    The farthest point of a set in Manhattan distance is found from the
    extremes of x + y and x - y over the set, so a cluster reduces to four
    numbers and the result is exact.
    """
    sum_xy, difference_xy = x + y, x - y
    best = np.full(len(x), FAR, dtype=np.int64)
    second = np.full(len(x), FAR, dtype=np.int64)
    which = np.full(len(x), -1, dtype=np.int64)
    for index, (sum_low, sum_high, difference_low, difference_high) in enumerate(bounds):
        far = np.maximum(np.maximum(sum_xy - sum_low, sum_high - sum_xy),
                         np.maximum(difference_xy - difference_low, difference_high - difference_xy))
        np.minimum(second, np.maximum(best, far), out=second)
        closer = far < best
        np.copyto(best, far, where=closer)
        np.copyto(which, index, where=closer)
    return best, second, which


def worst(best, selected, count=EXAMPLES):
    """The selected points of largest distance, farthest first."""
    if len(selected) > count:
        selected = selected[np.argpartition(-best[selected], count)[:count]]
    return selected[np.argsort(-best[selected], kind="stable")]


def ordered(keys):
    return sorted(keys, key=lambda key: (int(key), key))


def read_spares(components, macros):
    clusters, cluster_of, problems = {}, {}, []
    for name, (master, location) in components.items():
        match = SPARE.match(name)
        if not match:
            if name.startswith("spare_"):
                problems.append("%s does not name a cluster as spare_<NN>_<role>" % name)
            continue
        if master not in macros:
            problems.append("no LEF for %s, the master of %s" % (master, name))
        elif location is None:
            problems.append("%s is not placed" % name)
        else:
            tie = bool({"TIEHIGH", "TIELOW"} & set(macros[master]["class"]))
            cluster = clusters.setdefault(match.group(1), {"spares": [], "ties": []})
            cluster["ties" if tie else "spares"].append(name)
            cluster_of[name] = match.group(1)
    return clusters, cluster_of, problems


def read_spare_nets(nets, components, macros, cluster_of, problems):
    """The net on each pin of a spare or tie cell, and the drivers of each such net."""
    pin_net, drivers = {}, {}
    for net, connections in nets.items():
        drivers[net] = []
        for component, pin in connections:
            pin = pin.replace("\\", "")
            if component == "PIN":
                drivers[net].append((component, pin))
                continue
            if component not in components:
                problems.append("net %s reaches %s, which is not a component" % (net, component))
                continue
            master = components[component][0]
            if master not in macros:
                problems.append("no LEF for %s, the master of %s on net %s" % (master, component, net))
                continue
            direction = macros[master]["pins"].get(pin)
            if direction is None:
                problems.append("net %s reaches pin %s of %s, which %s lacks" % (net, pin, component, master))
                continue
            if direction[0] in ("OUTPUT", "INOUT") and direction[1] not in SUPPLY:
                drivers[net].append((component, pin))
            if component in cluster_of:
                pin_net[(component, pin)] = net
    return pin_net, drivers


def driver_text(driver, cluster_of):
    component, pin = driver
    if component == "PIN":
        return "port %s" % pin
    if component in cluster_of:
        return "%s %s of cluster %s" % (component, pin, cluster_of[component])
    return "%s %s" % (component, pin)


def write_table(path, level, figures):
    widths = [max(len(row[column]) for row in figures + [("Figure", "Value")]) for column in (0, 1)]
    rule = "   %s  %s\n" % ("=" * widths[0], "=" * widths[1])
    with open(path, "w") as out:
        out.write(".. table:: Spare-cell coverage of %s\n\n" % level)
        out.write(rule + "   %-*s  %s\n" % (widths[0], "Figure", "Value") + rule)
        for figure, value in figures:
            out.write("   %-*s  %s\n" % (widths[0], figure, value))
        out.write(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's cell and SRAM LEFs")
    parser.add_argument("--radius", type=float, required=True, help="coverage radius in um")
    parser.add_argument("--map", help="spare-cell map to write, tab-separated")
    parser.add_argument("--table", help="coverage table to write, in reStructuredText")
    parser.add_argument("--clock-pin", action="append", default=[],
                        help="a spare input that sits on the clock tree by design rather than on a tie")
    args = parser.parse_args()
    level = args.level

    try:
        macros, sites = read_lefs(PLATFORM_LEFS + args.lef)
        register_masters = read_register_masters()
        design = read_def(args.def_file)
        site_x, site_y, site_row = site_centres(design["rows"], sites, design["units"])
    except (Unreadable, OSError, UnicodeDecodeError) as reason:
        print("SPARE COVERAGE FAIL %s: cannot be checked: %s" % (level, reason))
        return 1
    units = design["units"]
    components = design["components"]
    rows = design["rows"]

    clusters, cluster_of, problems = read_spares(components, macros)
    registers = []
    for name, (master, location) in components.items():
        if master not in register_masters or name in cluster_of:
            continue
        if master not in macros:
            problems.append("no LEF for %s, the master of register %s" % (master, name))
        elif location is None:
            problems.append("register %s is not placed" % name)
        else:
            registers.append(name)
    pin_net, drivers = read_spare_nets(design["nets"], components, macros, cluster_of, problems)
    if problems:
        problems = list(dict.fromkeys(problems))
        more = "; and %d more" % (len(problems) - EXAMPLES) if len(problems) > EXAMPLES else ""
        print("SPARE COVERAGE FAIL %s: cannot be checked: %s%s" % (level, "; ".join(problems[:EXAMPLES]), more))
        return 1

    def pins_of(name, directions):
        return [pin for pin, (direction, use) in sorted(macros[components[name][0]]["pins"].items())
                if direction in directions and use not in SUPPLY]

    # A spare in use has its inputs on logic, so only its open inputs are
    # faults; an available spare must sit on a tie of its own cluster alone.
    available, in_use, floating, inputs_checked = {}, set(), [], 0
    for key in ordered(clusters):
        ties = set(clusters[key]["ties"])
        for name in sorted(clusters[key]["spares"]):
            used = any((name, pin) in pin_net for pin in pins_of(name, ("OUTPUT", "INOUT")))
            if used:
                in_use.add(name)
            else:
                available.setdefault(key, []).append(name)
            for pin in pins_of(name, ("INPUT",)):
                inputs_checked += 1
                net = pin_net.get((name, pin))
                if net is None:
                    floating.append("%s %s on no net" % (name, pin))
                    continue
                sources = drivers[net]
                if (used and sources) or (not used and len(sources) == 1 and sources[0][0] in ties):
                    continue
                if (not used and pin in args.clock_pin and len(sources) == 1 and sources[0][0] != "PIN"
                        and sources[0][0] not in cluster_of):
                    continue
                held = ", ".join(driver_text(driver, cluster_of) for driver in sources) or "nothing"
                floating.append("%s %s on %s, driven by %s" % (name, pin, net, held))

    # coverage of registers and row sites
    covering = ordered(available)
    bounds = []
    for key in covering:
        points = np.array([centre(components[name][1], components[name][0], macros, units)
                           for name in available[key]], dtype=np.int64)
        sums, differences = points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]
        bounds.append((sums.min(), sums.max(), differences.min(), differences.max()))
    register_points = np.array([centre(components[name][1], components[name][0], macros, units)
                                for name in registers], dtype=np.int64).reshape(-1, 2)
    register_best, register_second, register_which = nearest(register_points[:, 0], register_points[:, 1], bounds)
    site_best, site_second, site_which = nearest(site_x, site_y, bounds)
    limit = args.radius * 2 * units + 1e-6

    # clusters that some covered point has no other cluster within reach for
    alone = set()
    for best, second, which in ((register_best, register_second, register_which), (site_best, site_second, site_which)):
        alone.update(covering[index] for index in np.unique(which[(best <= limit) & (second > limit)]))
    alone = ordered(alone)

    def point_text(x, y):
        return "(%.3f, %.3f)" % (x / (2.0 * units), y / (2.0 * units))

    def distance_text(best, which):
        return "%.3f um from cluster %s" % (best / (2.0 * units), covering[which])

    # summary
    spare_count = sum(len(cluster["spares"]) for cluster in clusters.values())
    tie_count = sum(len(cluster["ties"]) for cluster in clusters.values())
    idle = ordered(set(clusters) - set(available))
    print("level %s: %s, radius %.3f um" % (level, args.def_file, args.radius))
    print("clusters: %d%s" % (len(clusters), ", %d without an available spare (%s)" % (len(idle), " ".join(idle)) if idle else ""))
    print("spare cells: %d, %d available, %d in use" % (spare_count, spare_count - len(in_use), len(in_use)))
    print("tie cells: %d" % tie_count)
    print("spare inputs checked: %d" % inputs_checked)
    print("registers checked: %d" % len(registers))
    print("row sites checked: %d in %d rows" % (len(site_x), len(rows)))
    print("clusters alone within %.3f um of a register or row site: %d%s" % (
        args.radius, len(alone), " (%s)" % " ".join(alone) if alone else ""))
    worst_register = worst_site = "none, no available spare"
    if bounds and registers:
        index = int(np.argmax(register_best))
        worst_register = distance_text(register_best[index], register_which[index])
        print("worst register distance: %s, %s at %s" % (worst_register, registers[index], point_text(*register_points[index])))
    else:
        worst_register = "none" if not registers else worst_register
        print("worst register distance: %s" % worst_register)
    if bounds:
        index = int(np.argmax(site_best))
        worst_site = distance_text(site_best[index], site_which[index])
        print("worst row-site distance: %s, site at %s in %s" % (
            worst_site, point_text(site_x[index], site_y[index]), rows[site_row[index]][0]))
    else:
        print("worst row-site distance: %s" % worst_site)

    # faults
    faults = []
    uncovered = np.flatnonzero(register_best > limit)
    if len(uncovered):
        text = "%d of %d registers farther than %.3f um from every cluster" % (len(uncovered), len(registers), args.radius)
        if not bounds:
            text += ", since none has an available spare"
        else:
            text += ", worst " + "; ".join("%s at %s %s" % (registers[i], point_text(*register_points[i]),
                                                             distance_text(register_best[i], register_which[i]))
                                           for i in worst(register_best, uncovered))
        faults.append(("register", text))

    uncovered = np.flatnonzero(site_best > limit)
    if len(uncovered):
        text = "%d of %d row sites farther than %.3f um from every cluster" % (len(uncovered), len(site_x), args.radius)
        if not bounds:
            text += ", since none has an available spare"
        else:
            text += ", worst " + "; ".join("%s in %s %s" % (point_text(site_x[i], site_y[i]), rows[site_row[i]][0],
                                                             distance_text(site_best[i], site_which[i]))
                                           for i in worst(site_best, uncovered))
        faults.append(("row site", text))

    if floating:
        faults.append(("floating input", "%d of %d spare inputs not held by a tie cell of their own cluster: %s%s" % (
            len(floating), inputs_checked, "; ".join(floating[:EXAMPLES]), "; ..." if len(floating) > EXAMPLES else "")))

    tieless = ordered(key for key, cluster in clusters.items() if not cluster["ties"])
    if not clusters:
        faults.append(("no cluster", "the DEF holds no cell named spare_<NN>_<role>"))
    elif tieless:
        faults.append(("tie cell", "%d of %d clusters without a tie cell: %s" % (len(tieless), len(clusters), " ".join(tieless))))

    for name, text in faults:
        print("FAULT %s: %s" % (name, text))

    # spare-cell map
    if args.map:
        decimals = max(0, math.ceil(math.log10(units)))
        with open(args.map, "w") as out:
            out.write("instance\tmaster\tx_um\ty_um\torientation\tcluster\tpins\tstate\n")
            for key in ordered(clusters):
                for name in sorted(clusters[key]["spares"] + clusters[key]["ties"]):
                    master, (x, y, orient) = components[name]
                    if name in clusters[key]["ties"]:
                        nets = [pin_net[(name, pin)] for pin in pins_of(name, ("OUTPUT",)) if (name, pin) in pin_net]
                        pins = str(sum(len(design["nets"][net]) - 1 for net in nets))
                        state = "tie"
                    else:
                        pins = " ".join("%s=%s" % (pin, pin_net.get((name, pin), "-")) for pin in pins_of(name, ("INPUT",)))
                        state = "in use" if name in in_use else "available"
                    out.write("%s\t%s\t%.*f\t%.*f\t%s\t%s\t%s\t%s\n" % (
                        name, master, decimals, x / units, decimals, y / units, orient, key, pins, state))

    verdict = "FAIL (%s)" % ", ".join(name for name, _ in faults) if faults else "PASS"
    if args.table:
        write_table(args.table, level, [
            ("Radius", "%.3f um" % args.radius),
            ("Clusters", str(len(clusters))),
            ("Spare cells", "%d, %d available" % (spare_count, spare_count - len(in_use))),
            ("Tie cells", str(tie_count)),
            ("Registers checked", str(len(registers))),
            ("Row sites checked", str(len(site_x))),
            ("Worst register distance", worst_register),
            ("Worst row-site distance", worst_site),
            ("Clusters alone within the radius", str(len(alone))),
            ("Spare inputs not tied", "%d of %d" % (len(floating), inputs_checked)),
            ("Result", verdict)])

    if faults:
        print("SPARE COVERAGE FAIL %s: %s" % (level, ", ".join(name for name, _ in faults)))
        return 1
    print("SPARE COVERAGE PASS %s: %d clusters hold every register and row site within %.3f um, %d spare inputs tied" % (
        level, len(clusters), args.radius, inputs_checked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
