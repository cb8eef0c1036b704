#!/usr/bin/env python3
"""The [frozen] table and own bounds of a power recovery ECO, from its lists."""

import argparse
import math
import os

HELD_NET_SHARE = 0.1
PARTITION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]


def rows(path, required=True):
    if not os.path.exists(path):
        if required:
            raise SystemExit(f"missing {path}")
        return []
    return [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--eco", required=True, help="folder of the ECO's lists")
    parser.add_argument("--start", required=True, help="the routed 1.1 layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    swaps = rows(os.path.join(args.eco, "swaps.tsv"))
    removed = rows(os.path.join(args.eco, "removed.txt"), required=False)
    top = args.level == "acl_classifier"
    out = [
        f"# written by scripts/eco2_config.py from the ECO's lists (make eco2-config);",
        "# the ECO's layout step fails while this file differs",
        "",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]',
    ]
    if top:
        out += [
            'reason = "hold buffers with hold slack to spare are removed and their sites filled; '
            'other cells change threshold flavour in place"',
            "except = [",
        ]
        reasons = {
            "crossing": "hold buffer on an AXI-to-core crossing, hold slack to spare",
            "other": "hold buffer, hold slack to spare",
        }
        for name, master, kind, *_ in removed:
            out.append(f'  "{name}",  # {master}, {reasons[kind]}')
        out.append("]")
    else:
        out += [
            'reason = "cells change threshold flavour in place, so every wire stays"',
            "layers = [" + ", ".join(f'"{layer}"' for layer in PARTITION_LAYERS) + "]",
        ]

    touched = rows(os.path.join(args.eco, "nets.txt"), required=top)
    removed_nets = rows(os.path.join(args.eco, "removed_nets.txt"), required=top)
    held = math.ceil(HELD_NET_SHARE * len(touched))
    out += [
        "",
        "# the ECO's own bounds, fixed by its lists before routing",
        "[[goal]]",
        'figure = "cells_resized"',
        f"max = {len(swaps)}",
        "",
        "[[goal]]",
        'figure = "cells_removed"',
        f"max = {len(removed)}",
        "",
        "[[goal]]",
        'figure = "cells_added"',
        "max = 0",
        "",
        "[[goal]]",
        'figure = "cells_moved"',
        "max = 0",
        "",
    ]
    if top:
        out += [
            "# nets of the removed buffers' inputs and outputs, and one held net",
            "# that routing may open for every ten nets it routes",
            "[[goal]]",
            'figure = "nets_rerouted"',
            f"max = {len(touched) + len(removed_nets) + held}  "
            f"# {len(touched)} + {len(removed_nets)} + {held}",
        ]
    else:
        out += [
            "[[goal]]",
            'figure = "nets_rerouted"',
            "max = 0",
        ]
    open(args.out, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
