#!/usr/bin/env python3
"""Spare-cell plan of one level: the reach R, the tie state of each spare,
and cluster positions spread over the level's rows.

The plan is written before the ECO runs. The ECO script places each
cluster's cells into free sites nearest its position, ties their inputs as
the plan says, and the coverage check then holds the routed layout to R.
"""

import argparse
import bisect
import glob
import gzip
import itertools
import json
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import targets  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SET_RC = os.path.join(FLOW_HOME, "platforms/asap7/setRC.tcl")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")


def liberty_cells(pattern):
    cells = {}
    for path in sorted(glob.glob(os.path.join(LIBERTY_DIR, pattern))):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [m.start() for m in re.finditer(r"^  cell \(", text, re.M)] + [len(text)]
        for start, end in zip(starts, starts[1:]):
            name = re.match(r"  cell \((\w+)\)", text[start:]).group(1)
            cells.setdefault(name, text[start:end])
    if not cells:
        raise SystemExit("no Liberty matches %s in %s" % (pattern, LIBERTY_DIR))
    return cells


def input_pins(body):
    pins = []
    for chunk in re.split(r"\n    pin \(", body)[1:]:
        name = re.match(r"(\w+)\)", chunk).group(1)
        if re.search(r"^\s*direction : input;", chunk.split("\n    }")[0], re.M):
            pins.append(name)
    return pins


def tables(body, kind):
    found = []
    for match in re.finditer(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);',
                             body):
        slews = [float(v) for v in match.group(1).split(",")]
        loads = [float(v) for v in match.group(2).split(",")]
        values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        found.append((slews, loads, values))
    return found


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, x):
        k = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
        return k - 1, k

    def line(x0, x1, y0, y1, x):
        return y0 + (y1 - y0) * (x - x0) / (x1 - x0)

    i0, i1 = bracket(slews, slew)
    j0, j1 = bracket(loads, load)
    low = line(loads[j0], loads[j1], values[i0][j0], values[i0][j1], load)
    high = line(loads[j0], loads[j1], values[i1][j0], values[i1][j1], load)
    return line(slews[i0], slews[i1], low, high, slew)


def wire_rc():
    text = open(SET_RC).read()
    match = re.search(r"set_wire_rc -signal -resistance ([\d.Ee+-]+) -capacitance ([\d.Ee+-]+)", text)
    if not match:
        raise SystemExit("no signal wire RC in %s" % SET_RC)
    return float(match.group(1)), float(match.group(2))


def reach(cells, budget_ps, slew_ps, step_um):
    """Longest ECO wire that each spare gate drives, with one x1 load, within the budget at SS."""
    resistance, capacitance = wire_rc()
    library = liberty_cells("asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")
    load_pin = float(re.search(r"pin \(A\) \{[^}]*?capacitance : ([\d.]+)", library["NAND2x1_ASAP7_75t_R"], re.S).group(1))
    rows = []
    for master in cells:
        body = library[master]
        arcs = tables(body, "cell_rise") + tables(body, "cell_fall")
        if not arcs:
            raise SystemExit("no delay tables for %s" % master)

        def delay(length):
            load = capacitance * length + load_pin
            gate = max(lookup(arc, slew_ps, load) for arc in arcs)
            return gate + resistance * length * (capacitance * length / 2 + load_pin)

        length = 0.0
        while delay(length + step_um) <= budget_ps:
            length += step_um
        rows.append({"master": master, "reach_um": length, "delay_0_ps": round(delay(0.0), 1),
                     "delay_20_ps": round(delay(20.0), 1), "delay_40_ps": round(delay(40.0), 1),
                     "delay_60_ps": round(delay(60.0), 1)})
    return rows, {"wire_ohm_per_um": resistance * 1000, "wire_ff_per_um": capacitance, "load_pin_ff": load_pin,
                  "input_slew_ps": slew_ps, "budget_ps": budget_ps}


def leakage(body, values):
    """Leakage in pW with the inputs held at values; an output or internal state takes its worse value."""
    entries = [(float(value), re.findall(r"(!?)(\w+)", when)) for value, when in
               re.findall(r'leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*when : "([^"]+)"', body)]
    if not entries:
        return sum(float(value) for value in re.findall(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);", body))
    free = sorted({name for _, literals in entries for _, name in literals if name not in values})
    worst = None
    for combination in itertools.product((0, 1), repeat=len(free)):
        state = dict(values, **dict(zip(free, combination)))
        matches = [value for value, literals in entries
                   if all(state[name] == (0 if negated else 1) for negated, name in literals)]
        if matches and (worst is None or sum(matches) > worst):
            worst = sum(matches)
    if worst is None:
        raise SystemExit("no leakage entry matches the held inputs %s" % values)
    return worst


def tie_states(cells):
    """Input state of least leakage at TT, read from the state-dependent leakage."""
    library = liberty_cells("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*")
    states = {}
    for master in cells:
        inputs = input_pins(library[master])
        if not inputs:
            raise SystemExit("no input pins read for %s" % master)
        combinations = [dict(zip(inputs, c)) for c in itertools.product((0, 1), repeat=len(inputs))]
        states[master] = min(combinations, key=lambda values: leakage(library[master], values))
    return states


def cluster_leakage(masters, states, corner):
    """Leakage of one cluster at a corner in nW, every input held as planned."""
    library = liberty_cells("asap7sc7p5t_*_RVT_%s_nldm_2*.lib*" % corner)
    return sum(leakage(library[master], states.get(master, {})) for master in masters) / 1000.0


def geometry(def_path, lefs):
    macros, sites, widths, vias = targets.read_lefs(targets.PLATFORM_LEFS + lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count), int(step) / units, sites[site]))
    registers = []
    blocks = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             targets.section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        width, height, block = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        if block:
            blocks.append((name, x0, y0, x0 + width, y0 + height))
        elif SEQUENTIAL.match(master):
            registers.append((x0 + width / 2, y0 + height / 2))
    return rows, numpy.array(registers).reshape(-1, 2), blocks, units


def row_points(rows, spacing):
    points = []
    for x0, y0, count, step, height in rows:
        length = count * step
        number = max(1, int(length / spacing))
        xs = x0 + (numpy.arange(number) + 0.5) * length / number
        points.append(numpy.column_stack([xs, numpy.full(number, y0 + height / 2)]))
    return numpy.vstack(points)


def distances(points, centres):
    if len(centres) == 0:
        return numpy.full(len(points), numpy.inf)
    centres = numpy.asarray(centres)
    best = numpy.full(len(points), numpy.inf)
    for cx, cy in centres:
        best = numpy.minimum(best, numpy.abs(points[:, 0] - cx) + numpy.abs(points[:, 1] - cy))
    return best


def clusters(rows, registers, blocks, pitch, target):
    """Lattice points snapped to the nearest row, then clusters added where a site is still out of reach."""
    demand = numpy.vstack([row_points(rows, 0.54), registers]) if len(registers) else row_points(rows, 0.54)
    candidates = row_points(rows, 1.08)
    low = demand.min(axis=0)
    high = demand.max(axis=0)
    counts = numpy.maximum(1, numpy.ceil((high - low) / pitch).astype(int))
    offset = low + ((high - low) - (counts - 1) * pitch) / 2
    chosen = []
    for i in range(counts[0]):
        for j in range(counts[1]):
            point = offset + numpy.array([i, j]) * pitch
            gap = numpy.max(numpy.abs(candidates - point), axis=1)
            if gap.min() <= pitch / 2:
                chosen.append(tuple(candidates[numpy.argmin(numpy.abs(candidates - point).sum(axis=1))]))
    lattice = len(chosen)
    while True:
        reached = distances(demand, chosen)
        if reached.max() <= target:
            break
        worst = demand[numpy.argmax(reached)]
        near = candidates[numpy.abs(candidates - worst).sum(axis=1) <= target]
        uncovered = demand[reached > target]
        gains = [numpy.count_nonzero(numpy.abs(uncovered - c).sum(axis=1) <= target) for c in near]
        chosen.append(tuple(near[int(numpy.argmax(gains))]))
    chosen.sort(key=lambda c: (round(c[1], 3), c[0]))
    return chosen, lattice, float(distances(demand, chosen).max())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout that the ECO starts from")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", nargs="+", required=True, help="ROLE=MASTER, the contents of one cluster")
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--flop-state", default="0", help="value held on every input of a spare register")
    parser.add_argument("--budget-ps", type=float, required=True, help="delay of one spare gate and its ECO wire at SS")
    parser.add_argument("--slew-ps", type=float, required=True)
    parser.add_argument("--reach-cells", nargs="+", required=True, help="the single-stage gates that set R")
    parser.add_argument("--spread-um", type=float, required=True, help="margin for a cluster's own extent")
    parser.add_argument("--pitch-um", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    roles = [entry.split("=", 1) for entry in args.cells]
    masters = sorted({master for _, master in roles})
    reach_rows, wire = reach(masters, args.budget_ps, args.slew_ps, 1.0)
    radius = min(row["reach_um"] for row in reach_rows if row["master"] in args.reach_cells)

    logic = [master for master in masters if not SEQUENTIAL.match(master)]
    states = tie_states(logic)
    flops = liberty_cells("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib")
    for master in masters:
        if SEQUENTIAL.match(master):
            inputs = input_pins(flops[master])
            states[master] = {pin: int(args.flop_state) for pin in inputs}

    rows, registers, blocks, units = geometry(args.def_file, args.lef)
    centres, lattice, worst = clusters(rows, registers, blocks, args.pitch_um, radius - args.spread_um)

    ties = []
    for role, master in roles:
        for pin, value in sorted(states[master].items()):
            ties.append((role, pin, "high" if value else "low"))
    nets = sorted({value for _, _, value in ties})
    cells_per_cluster = len(roles) + len(nets)
    members = [master for _, master in roles] + [args.tie_high if net == "high" else args.tie_low for net in nets]
    area = 0.0
    macros = targets.read_lefs(targets.PLATFORM_LEFS)[0]
    for master in members:
        area += macros[master][0] * macros[master][1]
    leak = {corner: cluster_leakage(members, states, corner) for corner in ("TT", "SS")}

    with open(args.tcl, "w") as tcl:
        tcl.write("# written by scripts/spare_plan.py for %s\n" % args.level)
        tcl.write("set spare_cells {\n%s}\n" % "".join("  {%s %s}\n" % (role, master) for role, master in roles))
        tcl.write("set spare_ties {\n%s}\n" % "".join("  {%s %s %s}\n" % tie for tie in ties))
        tcl.write("set spare_tie_cells {\n%s}\n" % "".join(
            "  {%s %s}\n" % (net, args.tie_high if net == "high" else args.tie_low) for net in nets))
        tcl.write("set spare_clusters {\n%s}\n" % "".join(
            "  {%d %d %d}\n" % (index, round(x * units), round(y * units)) for index, (x, y) in enumerate(centres)))

    summary = {
        "level": args.level, "radius_um": radius, "pitch_um": args.pitch_um, "spread_um": args.spread_um,
        "wire": wire, "reach": reach_rows, "tie_states": {m: states[m] for m in masters},
        "clusters": len(centres), "lattice_clusters": lattice, "added_clusters": len(centres) - lattice,
        "planned_worst_um": round(worst, 2), "cells_per_cluster": cells_per_cluster,
        "tie_nets_per_cluster": len(nets), "cells_added": cells_per_cluster * len(centres),
        "nets_added": len(nets) * len(centres),
        "cluster_area_um2": round(area, 4), "spare_area_um2": round(area * len(centres), 3),
        "cluster_leakage_nw": {corner: round(value, 4) for corner, value in leak.items()},
        "spare_leakage_nw": {corner: round(value * len(centres), 3) for corner, value in leak.items()},
        "centres_um": [[round(x, 3), round(y, 3)] for x, y in centres],
    }
    json.dump(summary, open(args.json, "w"), indent=1)
    print("%s: R %.0f um, %d clusters (%d on the %.0f um lattice, %d added), planned worst %.1f um, %d cells each"
          % (args.level, radius, len(centres), lattice, args.pitch_um, len(centres) - lattice, worst, cells_per_cluster))


if __name__ == "__main__":
    sys.exit(main())
