#!/usr/bin/env python3
"""Routed length and sign-off delay of each ECO wire of the release 1.4
change beside its plan estimate and reach, with the paths through the patch
nets and the skew of the new register's clock leaf."""

import argparse
import collections
import json
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_lengths(path, names):
    """Routed wire length of each named net, in um."""
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    lengths = {}
    for match in re.finditer(r"\n\s*- (\S+) (.*?);", text[start:end], re.S):
        if match.group(1) not in wanted:
            continue
        total = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            segment = re.sub(r"RECT \([^)]*\)", "", segment)
            x = y = None
            for px, py in POINT.findall(segment):
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    total += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        lengths[wanted[match.group(1)]] = total / 1000.0
    return lengths


def read_timing(path):
    rows = collections.defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        rows[fields[0]].append(fields[1:])
    if not rows.get("leaf"):
        raise SystemExit("%s has no leaf rows" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--final", required=True, help="routed DEF of the change")
    parser.add_argument("--before", required=True, help="timing report of the start")
    parser.add_argument("--after", required=True, help="timing report of the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    wires = [wire for wire in plan["wires"] if "reach_um" in wire]
    names = [wire["net"] for wire in wires]
    before = wire_lengths(args.start, names)
    after = wire_lengths(args.final, names)
    timing = read_timing(args.after)
    start_timing = read_timing(args.before)
    stages = collections.defaultdict(list)
    for row in timing["stage"]:
        net, driver, load = row[:3]
        gate, wire = row[3:5] if len(row) >= 5 else ("-", "unconstrained")
        stages[net].append((load, gate, wire))

    lines = ["ECO wires: routed length added, the worst stage delay at SS from the sign-off parasitics "
             "(driver and wire to a new load), against the plan's estimate and the driver's reach", ""]
    lines.append("%-24s %-22s %8s %8s %8s %9s %9s %9s  %s" % (
        "net", "driver", "plan um", "routed", "R um", "plan ps", "gate ps", "wire ps", "R held"))
    held = True
    budget = plan["budget_ps"]
    for wire in wires:
        added = after.get(wire["net"], 0.0) - before.get(wire["net"], 0.0)
        worst = None
        for load, gate, delay in stages.get(wire["net"], []):
            if delay in ("-", "unconstrained"):
                continue
            total = (float(gate) if gate != "-" else 0.0) + float(delay)
            if worst is None or total > worst[0]:
                worst = (total, gate, delay)
        fits = added <= wire["reach_um"]
        held = held and fits
        lines.append("%-24s %-22s %8.1f %8.1f %8.1f %9.1f %9s %9s  %s" % (
            wire["net"], wire["master"], wire["length_um"], added, wire["reach_um"], wire["delay_ps"],
            worst[1] if worst else "-", worst[2] if worst else "-", "yes" if fits else "no"))
    lines.append("")
    lines.append("R held on every ECO wire: %s (budget %.0f ps a stage)" % ("yes" if held else "no", budget))

    lines += ["", "Clock leaf: sinks, earliest and latest arrival and skew, in ps"]
    for label, rows in (("1.3", start_timing["leaf"]), ("1.4", timing["leaf"])):
        for corner, leaf, sinks, early, late, skew in rows:
            lines.append("%-4s %-5s %s: %s sinks, %s to %s, skew %s" % (label, corner, leaf, sinks, early, late, skew))

    lines += ["", "Paths through each patch net: worst setup at SS and hold at FF, in ps"]
    by_net = collections.defaultdict(dict)
    for row in timing["net"]:
        by_net[row[0]][row[1]] = row[3:]
    for net in sorted(by_net):
        slow = by_net[net].get("slow", ["-"])
        fast = by_net[net].get("fast", ["-"])
        lines.append("%-24s setup %8s  %-40s  hold %7s  %s" % (
            net, slow[0], " to ".join(slow[1:3]) if len(slow) > 2 else "", fast[0],
            " to ".join(fast[1:3]) if len(fast) > 2 else ""))

    lines += ["", "New registers: worst setup at SS and hold at FF into D and out of QN, in ps"]
    for register, label, corner, delay, slack, start, end in timing["register"]:
        lines.append("%s %-4s %-5s %s %8s  %s to %s" % (register, label, corner, delay, slack, start, end))
    open(args.out, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
