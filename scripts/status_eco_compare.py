#!/usr/bin/env python3
"""Registers whose next state differs between the synthesized 1.1 and 1.4
netlists, by the random simulation of the release 1.1 plan, and the
registers that only the patched netlist has."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_plan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    released = eco_plan.Netlist(args.released)
    patched = eco_plan.Netlist(args.patched)
    routed = eco_plan.Netlist(args.routed)
    functions = eco_plan.read_functions(args.liberty)
    old = eco_plan.Simulation(released, functions, args.patterns)
    new = eco_plan.Simulation(patched, functions, args.patterns)

    released_ends = dict(eco_plan.endpoint_inputs(released))
    changed, added = [], []
    for end, net in sorted(eco_plan.endpoint_inputs(patched)):
        if end not in released_ends:
            added.append("%s/%s" % end)
        elif new.of_net(net) != old.of_net(released_ends[end]):
            changed.append("%s/%s" % end)
    missing = [end for end in changed if end.split("/")[0] not in routed.cells]
    if missing or not changed:
        print("COMPARE FAIL: %s" % ("changed registers missing from the routed netlist: %s" % " ".join(missing)
                                    if missing else "no register changed"))
        return 1
    json.dump({"changed": changed, "new": added, "patterns": args.patterns}, open(args.json, "w"), indent=1)
    for end in changed:
        print("changed %s" % end)
    for end in added:
        print("new     %s" % end)
    print("COMPARE: %d registers change their next state, %d are new, over %d random patterns"
          % (len(changed), len(added), args.patterns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
