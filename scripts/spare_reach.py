#!/usr/bin/env python3
"""Reach of the spare gates at SS by the number of x1 loads that they drive,
and the ECO wires of a change held to the reach at their own fanout."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

STEP_UM = 1.0


class ReachError(Exception):
    pass


def short(master):
    return master.replace("_ASAP7_75t_R", "")


class Stage:
    """A spare gate, its wire and n x1 loads at the wire's far end, as the spare plan times one."""

    def __init__(self, masters, slew_ps, load_pin_ff):
        self.resistance, self.capacitance = spare_plan.wire_rc()
        library = spare_plan.liberty_cells("asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")
        self.arcs = {}
        for master in masters:
            if master not in library:
                raise ReachError("no SS Liberty for %s" % master)
            self.arcs[master] = spare_plan.tables(library[master], "cell_rise") + \
                spare_plan.tables(library[master], "cell_fall")
            if not self.arcs[master]:
                raise ReachError("no delay tables for %s" % master)
        self.slew = slew_ps
        self.load_pin = load_pin_ff

    def delay(self, master, length, fanout):
        load = fanout * self.load_pin
        wire = self.capacitance * length
        gate = max(spare_plan.lookup(arc, self.slew, wire + load) for arc in self.arcs[master])
        return gate + self.resistance * length * (wire / 2 + load)

    def reach(self, master, budget_ps, fanout):
        length = 0.0
        while self.delay(master, length + STEP_UM, fanout) <= budget_ps:
            length += STEP_UM
        if length < STEP_UM:
            raise ReachError("%s with %d x1 load%s takes %.1f ps with no wire, so no wire of %g um fits in %g ps"
                             % (short(master), fanout, "" if fanout == 1 else "s", self.delay(master, 0.0, fanout),
                                STEP_UM, budget_ps))
        return length


def block(cells):
    return "  " + "".join("%8s" % cell for cell in cells)


def reach_table(stage, masters, reach_cells, budget_ps, fanouts):
    reach = {master: {n: stage.reach(master, budget_ps, n) for n in fanouts} for master in masters}
    radius = {}
    setting = {}
    for n in fanouts:
        setting[n] = min(reach_cells, key=lambda master: reach[master][n])
        radius[n] = reach[setting[n]][n]
    return {"budget_ps": budget_ps, "radius_um": radius, "set_by": setting, "reach_um": reach,
            "delay_0_ps": {master: {n: round(stage.delay(master, 0.0, n), 1) for n in fanouts} for master in masters}}


def read_wires(path):
    """Rows of the ECO wire report: net, driver, routed length and the stage's gate and wire delay."""
    lines = open(path).read().splitlines()
    header = next((i for i, line in enumerate(lines) if line.split()[:2] == ["net", "driver"]), None)
    if header is None:
        raise ReachError("%s: no wire table" % path)
    wires = []
    for line in lines[header + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 9:
            raise ReachError("%s: unparsed row: %s" % (path, line))
        try:
            routed = float(fields[3])
            gate = None if fields[6] == "-" else float(fields[6])
            wire = None if fields[7] in ("-", "unconstrained") else float(fields[7])
        except ValueError:
            raise ReachError("%s: unparsed row: %s" % (path, line))
        stage = gate + wire if gate is not None and wire is not None else None
        wires.append({"net": fields[0], "master": fields[1], "routed_um": routed, "stage_ps": stage})
    budget = re.search(r"\(budget ([\d.]+) ps a stage\)", "\n".join(lines[header:]))
    if not wires or not budget:
        raise ReachError("%s: no wire rows or no budget line" % path)
    return wires, float(budget.group(1))


def read_loads(path):
    """Loads of each ECO wire; a new net lists its driver's own pin too, which is not a load."""
    loads = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not all(fields):
            raise ReachError("%s:%d: unparsed row: %s" % (path, number, line.rstrip()))
        net, driver, pin = fields
        loads.setdefault(net, set())
        if pin != driver:
            loads[net].add(pin)
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", required=True, help="the cells of the table")
    parser.add_argument("--reach-cells", nargs="+", required=True, help="the single-stage gates that set R")
    parser.add_argument("--budget-ps", type=float, nargs="+", required=True,
                        help="delay of one spare gate and its ECO wire at SS, one table each")
    parser.add_argument("--slew-ps", type=float, required=True)
    parser.add_argument("--fanouts", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--json")
    parser.add_argument("--wires", help="ECO wire report of a change, whose wires are held to R at their fanout")
    parser.add_argument("--stages", help="driver and loads of each ECO wire of the same change")
    args = parser.parse_args()

    masters = list(dict.fromkeys(args.cells + args.reach_cells))
    try:
        if min(args.fanouts) < 1:
            raise ReachError("a fanout must be 1 or more")
        if bool(args.wires) != bool(args.stages):
            raise ReachError("--wires and --stages go together")

        # The spare plan's own reach with one load gives the load pin, and
        # fanout 1 must come out the same here.
        stage = None
        tables = []
        for budget in args.budget_ps:
            plan_rows, wire = spare_plan.reach(masters, budget, args.slew_ps, STEP_UM)
            stage = stage or Stage(masters, args.slew_ps, wire["load_pin_ff"])
            table = reach_table(stage, masters, args.reach_cells, budget, sorted(set(args.fanouts) | {1}))
            for row in plan_rows:
                if table["reach_um"][row["master"]][1] != row["reach_um"]:
                    raise ReachError("%s at fanout 1: %.0f um here, %.0f um in the spare plan"
                                     % (row["master"], table["reach_um"][row["master"]][1], row["reach_um"]))
            tables.append(table)

        if args.wires:
            wires, eco_budget = read_wires(args.wires)
            loads = read_loads(args.stages)
            for item in wires:
                if not loads.get(item["net"]):
                    raise ReachError("%s: no loads of %s" % (args.stages, item["net"]))
                item["loads"] = sorted(loads[item["net"]])
                item["fanout"] = len(item["loads"])
            eco_table = reach_table(stage, args.reach_cells, args.reach_cells, eco_budget,
                                    sorted({item["fanout"] for item in wires}))
    except (ReachError, OSError) as error:
        print("REACH FAIL: %s" % error)
        return 1

    fanouts = sorted(set(args.fanouts))
    lines = ["Reach at SS in um: %g ps input slew, wire %.1f ohm and %.3f fF per um, "
             "n x1 loads of %.3f fF at the wire's far end" % (args.slew_ps, stage.resistance * 1000,
                                                              stage.capacitance, stage.load_pin), ""]
    lines.append("%-10s" % "" + "".join("  %-*s" % (8 * len(fanouts), "%8s" % ("%g ps" % table["budget_ps"]))
                                        for table in tables))
    lines.append("%-10s" % "cell" + "".join(block("n=%d" % n for n in fanouts) for _ in tables))
    for master in masters:
        if master not in args.cells:
            continue
        lines.append("%-10s" % short(master) + "".join(
            block("%.0f" % table["reach_um"][master][n] for n in fanouts) for table in tables)
            + ("" if master in args.reach_cells else "  (not a reach cell)"))
    lines.append("%-10s" % "R" + "".join(block("%.0f" % table["radius_um"][n] for n in fanouts) for table in tables))
    lines.append("%-10s" % "set by" + "".join(block(short(table["set_by"][n]) for n in fanouts) for table in tables))
    summary = {"corner": "SS", "input_slew_ps": args.slew_ps, "wire_ohm_per_um": round(stage.resistance * 1000, 4),
               "wire_ff_per_um": stage.capacitance, "load_pin_ff": stage.load_pin, "loads": "at the wire's far end",
               "step_um": STEP_UM, "reach_cells": args.reach_cells, "budgets": tables}

    status = 0
    if args.wires:
        lines += ["", "ECO wires of %s against R at their own fanout, budget %g ps" % (args.wires, eco_budget), ""]
        lines.append("%-24s %-22s %5s %9s %6s  %-7s %9s" % ("net", "driver", "loads", "routed um", "R um",
                                                             "verdict", "stage ps"))
        for item in wires:
            item["radius_um"] = eco_table["radius_um"][item["fanout"]]
            item["within"] = item["routed_um"] <= item["radius_um"]
            lines.append("%-24s %-22s %5d %9.1f %6.0f  %-7s %9s" % (
                item["net"], item["master"], item["fanout"], item["routed_um"], item["radius_um"],
                "within" if item["within"] else "over", "-" if item["stage_ps"] is None else "%.1f" % item["stage_ps"]))
        over = [item["net"] for item in wires if not item["within"]]
        slow = ["%s %.1f ps" % (item["net"], item["stage_ps"]) for item in wires
                if item["stage_ps"] is not None and item["stage_ps"] > eco_budget]
        lines.append("")
        lines.append("stages over %g ps at SS: %s" % (eco_budget, ", ".join(slow) if slow else "none"))
        if over:
            lines.append("RECHECK FAIL: %d of %d ECO wires over R at their fanout: %s"
                         % (len(over), len(wires), " ".join(over)))
            status = 1
        else:
            lines.append("RECHECK PASS: %d ECO wires within R at their fanout" % len(wires))
        summary["eco_wires"] = {"report": args.wires, "budget_ps": eco_budget, "wires": wires, "over": over}

    print("\n".join(line.rstrip() for line in lines))
    if args.json:
        json.dump(summary, open(args.json, "w"), indent=1)
    return status


if __name__ == "__main__":
    sys.exit(main())
