#!/usr/bin/env python3
"""Spare clusters of a globally placed level: positions, contents and ties for the placement hook."""

import argparse
import json
import os
import re
import sys

# NumPy's BLAS starts a thread per core at import; the plan uses none of them
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy  # noqa: E402
import spare_plan  # noqa: E402


def reach_radius(path, budget_ps, fanout):
    try:
        table = json.load(open(path))
    except (OSError, ValueError) as reason:
        raise SystemExit("no reach table: %s" % reason)
    for budget in table.get("budgets", []):
        if budget.get("budget_ps") == budget_ps:
            radius = budget.get("radius_um", {}).get(str(fanout))
            if radius is None:
                raise SystemExit("%s gives no reach for %d loads at %g ps" % (path, fanout, budget_ps))
            return float(radius)
    raise SystemExit("%s has no %g ps budget" % (path, budget_ps))


def clock_pins(body):
    pins = []
    for chunk in re.split(r"\n    pin \(", body)[1:]:
        if re.search(r"^\s*clock : true;", chunk.split("\n    }")[0], re.M):
            pins.append(re.match(r"(\w+)\)", chunk).group(1))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level after global placement")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach-table", required=True, help="reach by budget and fanout, from make spare-reach")
    parser.add_argument("--budget-ps", type=float, required=True)
    parser.add_argument("--fanout", type=int, required=True)
    parser.add_argument("--spread-um", type=float, required=True, help="margin for a cluster's own extent")
    parser.add_argument("--cells", nargs="+", required=True, help="ROLE=MASTER, the contents of one cluster")
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    radius = reach_radius(args.reach_table, args.budget_ps, args.fanout)
    pitch = radius - args.spread_um
    if pitch <= 0:
        raise SystemExit("a reach of %g um leaves no lattice for a spread of %g um" % (radius, args.spread_um))

    # Inputs are held at the state of least leakage. A register's clock pin
    # is left out of the ties, since the hook puts it on the level's clock,
    # and its other inputs are held low.
    roles = [entry.split("=", 1) for entry in args.cells]
    masters = sorted({master for _, master in roles})
    logic = [master for master in masters if not spare_plan.SEQUENTIAL.match(master)]
    states = spare_plan.tie_states(logic)
    flops = spare_plan.liberty_cells("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib")
    clocks = {}
    for master in masters:
        if spare_plan.SEQUENTIAL.match(master):
            pins = clock_pins(flops[master])
            if len(pins) != 1:
                raise SystemExit("%s has %d clock pins" % (master, len(pins)))
            clocks[master] = pins[0]
            states[master] = {pin: 0 for pin in spare_plan.input_pins(flops[master]) if pin != pins[0]}

    rows, registers, blocks, units = spare_plan.geometry(args.def_file, args.lef)
    if not rows:
        raise SystemExit("%s has no rows" % args.def_file)
    # Global placement can leave a register over a macro, farther than the
    # reach from every row. Legalization will put it on the nearest row, so
    # such a register is counted at the row point nearest to it.
    candidates = spare_plan.row_points(rows, 1.08)
    moved = 0
    for index, register in enumerate(registers):
        gaps = numpy.abs(candidates - register).sum(axis=1)
        if gaps.min() > pitch:
            registers[index] = candidates[numpy.argmin(gaps)]
            moved += 1
    if moved:
        print("%d registers lie out of reach of every row, and are counted at the nearest row" % moved)
    centres, lattice, worst = spare_plan.clusters(rows, registers, blocks, pitch, pitch)

    ties = []
    for role, master in roles:
        for pin, value in sorted(states[master].items()):
            ties.append((role, pin, "high" if value else "low"))
    nets = sorted({value for _, _, value in ties})
    clocked = [(role, clocks[master]) for role, master in roles if master in clocks]
    cells_per_cluster = len(roles) + len(nets)

    with open(args.tcl, "w") as tcl:
        tcl.write("set spare_cells {\n%s}\n" % "".join("  {%s %s}\n" % (role, master) for role, master in roles))
        tcl.write("set spare_ties {\n%s}\n" % "".join("  {%s %s %s}\n" % tie for tie in ties))
        tcl.write("set spare_tie_cells {\n%s}\n" % "".join(
            "  {%s %s}\n" % (net, args.tie_high if net == "high" else args.tie_low) for net in nets))
        tcl.write("set spare_clocked {\n%s}\n" % "".join("  {%s %s}\n" % pin for pin in clocked))
        tcl.write("set spare_clusters {\n%s}\n" % "".join(
            "  {%d %d %d}\n" % (index, round(x * units), round(y * units)) for index, (x, y) in enumerate(centres)))

    summary = {
        "level": args.level, "budget_ps": args.budget_ps, "fanout": args.fanout, "radius_um": radius,
        "spread_um": args.spread_um, "pitch_um": pitch, "registers": len(registers),
        "clusters": len(centres), "lattice_clusters": lattice, "added_clusters": len(centres) - lattice,
        "planned_worst_um": round(worst, 2), "cells_per_cluster": cells_per_cluster,
        "cells_added": cells_per_cluster * len(centres), "tie_nets_per_cluster": len(nets),
        "clock_pins": {role: pin for role, pin in clocked}, "tie_states": {m: states[m] for m in masters},
        "centres_um": [[round(x, 3), round(y, 3)] for x, y in centres],
    }
    json.dump(summary, open(args.json, "w"), indent=1)
    print("%s: R %.0f um at %d loads and %g ps, %d clusters (%d on the %.0f um lattice, %d added), "
          "planned worst %.1f um, %d cells each"
          % (args.level, radius, args.fanout, args.budget_ps, len(centres), lattice, pitch, len(centres) - lattice,
             worst, cells_per_cluster))


if __name__ == "__main__":
    sys.exit(main())
