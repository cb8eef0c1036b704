#!/usr/bin/env python3
"""The [frozen] table and own bounds of a spare-cell ECO, from its plan and lists."""

import argparse
import json
import os
import re

PARTITION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]


def table(path):
    if not os.path.exists(path):
        raise SystemExit(f"missing {path}")
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    return lines[1:]


def tie_layers(def_path, nets):
    """Layers that the tie nets' wires and vias use in the routed layout."""
    if not os.path.exists(def_path):
        raise SystemExit(f"missing {def_path}")
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    used = set()
    for statement in section.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name.group(1) not in nets:
            continue
        if "ROUTED" not in statement:
            raise SystemExit(f"tie net {name.group(1)} has no wiring in {def_path}")
        used.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        for via in re.findall(r"\b(VIA\d\d|V\d)\w*", statement):
            used.add("V" + via[3] if via.startswith("VIA") else via)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--eco", required=True, help="folder of the ECO's plan and lists")
    parser.add_argument("--start", required=True, help="the routed 1.2 layout")
    parser.add_argument("--routed", help="the spliced layout, for the layers that the tie nets use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(os.path.join(args.eco, "plan.json")))
    spares = table(os.path.join(args.eco, "spares.tsv"))
    removed = [line.split() for line in open(os.path.join(args.eco, "removed.txt")) if line.strip()]
    nets = [line.strip() for line in open(os.path.join(args.eco, "nets.txt")) if line.strip()]
    if len(spares) != plan["cells_added"] or len(nets) != plan["nets_added"]:
        raise SystemExit(f"the ECO placed {len(spares)} cells and {len(nets)} tie nets, the plan "
                         f"{plan['cells_added']} and {plan['nets_added']}")
    partition = args.level != "acl_classifier"

    out = [
        "# written by scripts/eco3_config.py from the ECO's plan and lists (make eco3-config);",
        "# the ECO's layout step fails while this file differs",
        "",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]',
        'reason = "spare clusters go into sites freed of filler, their inputs on new tie nets and their outputs open"',
    ]
    if partition:
        used = tie_layers(args.routed, set(nets))
        held = [layer for layer in PARTITION_LAYERS if layer not in used]
        out.append("# the tie nets use " + ", ".join(sorted(used)) + "; every other layer is held")
        out.append("layers = [" + ", ".join(f'"{layer}"' for layer in held) + "]")
    # The spare gates and tie cells drive nothing that the comparison
    # follows, so only the spare registers, new to the logic and to the
    # clock tree, are listed.
    out.append("except = [")
    for instance, master, cluster, *_ in spares:
        if re.match(r"(SDF|DFF)", master):
            out.append(f'  "{instance}",  # {master}, spare register of cluster {cluster}, clock and inputs tied low')
    out.append("]")
    out += [
        f"# {len(removed)} filler cells are taken out under the clusters (eco/removed.txt);",
        "# the placement comparison leaves filler out, so none stands above",
        "",
        "# the ECO's own bounds, fixed by its plan before routing",
        "[[goal]]",
        'figure = "cells_added"',
        f"max = {plan['cells_added']}  # {plan['clusters']} clusters of {plan['cells_per_cluster']}",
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
        f"max = {plan['nets_added']}  # {plan['tie_nets_per_cluster']} tie nets in each cluster",
    ]
    open(args.out, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
