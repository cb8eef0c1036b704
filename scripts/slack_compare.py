#!/usr/bin/env python3
"""Endpoint slack of the flow's timing against the sign-off's, on one layout."""
import argparse
import json
import statistics
import sys


def flow_slacks(path):
    slacks = {"max": {}, "min": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in slacks:
            slacks[fields[0]][fields[2]] = float(fields[1]) * 1000
    return slacks


def signoff_slacks(path):
    slacks = {"max": {}, "min": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] in slacks and fields[2] in ("setup", "hold"):
            pin = fields[5]
            value = float(fields[4]) * 1000
            slacks[fields[1]][pin] = min(value, slacks[fields[1]].get(pin, value))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint slack from the flow's timing")
    parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--window", type=float, default=100.0,
                        help="compare endpoints whose sign-off slack is within this many ps of the worst")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    result = {"label": args.label}
    for side in ("max", "min"):
        if not flow[side] or not signoff[side]:
            sys.exit(f"{args.label}: no {side} slack in one of the reports")
        worst = min(signoff[side].values())
        common = [pin for pin in signoff[side] if pin in flow[side] and signoff[side][pin] <= worst + args.window]
        if not common:
            sys.exit(f"{args.label}: no {side} endpoint in both reports")
        differences = [flow[side][pin] - signoff[side][pin] for pin in common]
        result[side] = {
            "endpoints": len(common),
            "flow_worst_ps": round(min(flow[side].values()), 2),
            "signoff_worst_ps": round(worst, 2),
            "flow_over_ps": round(max(differences), 2),
            "flow_under_ps": round(min(differences), 2),
            "median_ps": round(statistics.median(differences), 2),
        }
    print(json.dumps(result))


if __name__ == "__main__":
    main()
