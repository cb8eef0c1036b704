#!/usr/bin/env python3
"""The [frozen] table and bounds of the release 1.4 change, from its plan."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="plan.json of the change")
    parser.add_argument("--start", required=True, help="routed DEF of the start")
    parser.add_argument("--held", nargs="+", required=True, help="layers whose wires, vias and fill stay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    nets = plan["nets"]
    spares = plan["spares"]
    clusters = " and ".join(plan["clusters"])
    if not nets or not spares:
        print("the plan has no nets or no spares")
        return 1
    held = ", ".join('"%s"' % layer for layer in args.held)
    lines = [
        "# written by scripts/status_eco_config.py from the change's plan (make eco4-config);",
        "# the change's layout step fails while this file differs",
        "",
        "[frozen]",
        'start = "%s"' % args.start,
        'keep = ["base_layers", "pins", "pin_order", "outline"]',
        "layers = [%s]" % held,
        'reason = "the STATUS and identity change reconnects %d spare cells of clusters %s, placed in release 1.3, '
        'with new wiring below the held layers"' % (len(spares), clusters),
        "",
        "# the change's own bounds, fixed by its plan before routing",
        "[[goal]]",
        'figure = "cells_added"',
        "max = 0",
        "",
        "[[goal]]",
        'figure = "cells_removed"',
        "max = 0",
        "",
        "[[goal]]",
        'figure = "cells_resized"',
        "max = 0",
        "",
        "[[goal]]",
        'figure = "cells_moved"',
        "max = 0",
        "",
        "[[goal]]",
        'figure = "nets_rerouted"',
        "max = %d  # every net whose pins the patch table changes, new nets included" % len(nets),
        "",
    ]
    open(args.out, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
