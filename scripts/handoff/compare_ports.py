#!/usr/bin/env python3
import argparse
import re
import sys

from liberty import Table, library


ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")


def path_times(report):
    # each section as (delay, time, description) rows, cut at its total line
    sections = [[]]
    for line in report.splitlines():
        total = TOTAL.match(line)
        if total:
            sections[-1].append((0.0, float(total.group(1)), total.group(2)))
            if len(sections) == 2:
                break
            sections.append([])
            continue
        row = ROW.match(line)
        if row:
            sections[-1].append((float(row.group(1)), float(row.group(2)), row.group(3).strip()))
    return sections if len(sections) == 2 else None


def clock_side(rows):
    # edge, port and the arrival at the clock pin of the register
    edge = next(time for delay, time, text in rows if text.startswith("clock ") and "edge)" in text)
    port = next(text.split()[0] for delay, time, text in rows if text.endswith("(in)"))
    pins = [time for delay, time, text in rows if re.search(r"\(\S+\)$", text) and not text.endswith("(in)")]
    return edge, port, pins


def port_timing(path):
    found = {}
    for block in open(path).read().split("PORT ")[1:]:
        head, _, body = block.partition("\n")
        direction, port, edge, side, clock = head.split()
        sections = path_times(body)
        if sections is None:
            continue
        launch, capture = sections
        if direction == "input":
            external = next(time for delay, time, text in launch if text == "input external delay")
            data = launch[-1][1] - external
            clock_edge, related, pins = clock_side(capture)
            latency = pins[-1] - clock_edge
            margin = next(delay for delay, time, text in capture
                          if re.match(r"(library|clock gating) \w+ time", text))
            value = data - latency - margin if side == "max" else latency + margin - data
        else:
            clock_edge, related, pins = clock_side(launch)
            value = launch[-1][1] - clock_edge
        slot = (direction, port, edge, side, related)
        found[slot] = max(found.get(slot, -1e9), value)
    return found


CLOCK_ONLY = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def liberty_arcs(path, load):
    top, templates = library(path)
    cells = top.children("cell")
    arcs = {}
    unread = set()
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop()
        if group.kind in ("bus", "bundle"):
            pending.extend(group.groups)
            continue
        if group.kind != "pin":
            continue
        port = group.name()
        # the model's load axis counts the port's own wire, given as its capacitance
        net_load = load + float(group.attributes.get("capacitance", 0.0))
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind not in ("setup_rising", "hold_rising", "rising_edge") and kind not in CLOCK_ONLY:
                unread.add(f"{port} {kind}")
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                values = Table(table, templates)
                if kind in ("setup_rising", "hold_rising"):
                    side = "max" if kind == "setup_rising" else "min"
                    slot = ("input", port, edge, side, related)
                elif kind == "rising_edge":
                    side = "min" if "sdf_cond" in timing.attributes else "max"
                    slot = ("output", port, edge, side, related)
                else:
                    continue
                # both sessions drive the ports ideally, so the tables are read at zero slew
                arcs[slot] = values.at(related_pin_transition=0.0, constrained_pin_transition=0.0,
                                       input_net_transition=0.0, total_output_net_capacitance=net_load)
    return arcs, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--load", type=float, required=True, help="fF on every output")
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    arcs, unread = liberty_arcs(args.liberty, args.load)
    routed = port_timing(args.timing)
    faults = [f"FAULT {arc}: an arc of a kind that is not compared" for arc in sorted(unread)]
    rows = []
    for slot in sorted(set(arcs) | set(routed)):
        model = arcs.get(slot)
        timed = routed.get(slot)
        name = " ".join(slot)
        if model is None:
            faults.append(f"FAULT {name}: timed {timed:.2f} ps on the routed top, no arc in the Liberty")
            continue
        if timed is None:
            faults.append(f"FAULT {name}: Liberty {model:.2f} ps, no such path on the routed top")
            continue
        difference = model - timed
        rows.append((abs(difference), name, model, timed))
        if abs(difference) > args.limit:
            faults.append(f"FAULT {name}: Liberty {model:.2f} ps, routed {timed:.2f} ps, off by {difference:+.2f}")
    rows.sort(reverse=True)
    for _, name, model, timed in rows[:args.show]:
        print(f"{name}: Liberty {model:.2f} ps, routed {timed:.2f} ps")
    for fault in faults:
        print(fault)
    worst = rows[0][0] if rows else 0.0
    verdict = "FAIL" if faults or not rows else "pass"
    print(f"liberty against routed timing: {len(rows)} arcs compared, worst {worst:.2f} ps, "
          f"{len(faults)} faults, limit {args.limit} ps: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
