#!/usr/bin/env python3
"""The ECO's [frozen] table and its own goals, from its plan and edit lists."""

import argparse
import json
import os


def lines(path):
    if not os.path.exists(path):
        raise SystemExit(f"missing {path}")
    return [line.split() for line in open(path) if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="folder of the ECO's plan and lists")
    parser.add_argument("--start", required=True, help="the released layout")
    parser.add_argument("--target", default="eco1-config", help="the make target that copies the table")
    parser.add_argument("--reason", default="the alarm compare of release 1.0 is swept once the alarm registers "
                        "take their new cones, and filler makes room for the new cells")
    parser.add_argument("--removed-reason", default="old alarm compare, no load left")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(os.path.join(args.eco, "plan.json")))
    removed = lines(os.path.join(args.eco, "removed.txt"))
    touched = lines(os.path.join(args.eco, "nets.txt"))
    removed_nets = lines(os.path.join(args.eco, "removed_nets.txt"))
    neighbours = lines(os.path.join(args.eco, "neighbours.txt"))
    isolation = os.path.join(args.eco, "isolation.txt")
    buffers = len(lines(isolation)) if os.path.exists(isolation) else 0
    swept = [r for r in removed if r[2] == "removed"]
    fillers = [r for r in removed if r[2] == "filler"]
    reasons = {
        "removed": args.removed_reason,
        "filler": "filler under a new cell",
    }

    out = [
        "# written by scripts/eco_config.py from the ECO's plan and edit lists",
        f"# (make {args.target}); the ECO's layout step fails while this file differs",
        "",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]',
        f'reason = "{args.reason}"',
        "except = [",
    ]
    for name, master, kind in swept:
        out.append(f'  "{name}",  # {master}, {reasons[kind]}')
    out += [
        "]",
        "# Filler removed under the new cells. The placement comparison leaves",
        "# filler out, and an except entry that matches no change fails, so",
        "# these stand here rather than in the list above.",
    ]
    for name, master, kind in fillers:
        out.append(f"#   {name}  {master}, {reasons[kind]}")
    out += [
        "",
        "# the ECO's own bounds: new cells of the plan" + (" and buffers before them;" if buffers else ";")
        + " the old cone's cells;",
        "# nets whose pins change, nets that go with the old cone, and held",
        "# nets that the router had to open beside the new wiring",
        "[[goal]]",
        'figure = "cells_added"',
        f"max = {plan['cells_new'] + buffers}",
        "",
        "[[goal]]",
        'figure = "cells_removed"',
        f"max = {len(swept)}",
        "",
        "[[goal]]",
        'figure = "nets_rerouted"',
        f"max = {len(touched) + len(removed_nets) + len(neighbours)}  "
        f"# {len(touched)} + {len(removed_nets)} + {len(neighbours)}",
        "",
        "[[goal]]",
        'figure = "cells_moved"',
        "max = 0",
    ]
    open(args.out, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
