#!/usr/bin/env python3
"""Leakage of each level's spare cells, from the flow's leakage tables, against
the plan and as a share of the released level's own-cell leakage."""

import argparse
import csv
import json
import sys

CORNERS = ("ss", "tt")


def spare_leakage(path):
    total, count = 0.0, 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if not row["instance"].startswith("spare_"):
                continue
            if row["linked"] != "1" or row["leakage_w"] == "":
                sys.exit(f"{path}: spare {row['instance']} has no Liberty")
            total += float(row["leakage_w"])
            count += 1
    if count == 0:
        sys.exit(f"{path}: no spare cell")
    return total, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=LEAKAGE_DIR,PLAN_JSON,RELEASED_LEAKAGE_JSON")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    rows = []
    for entry in args.level:
        name, paths = entry.split("=", 1)
        folder, plan_path, released_path = paths.split(",")
        plan = json.load(open(plan_path))
        released = json.load(open(released_path))
        row = [name, str(plan["clusters"])]
        for corner in CORNERS:
            total, count = spare_leakage(f"{folder}/leakage_{corner}.tsv")
            if count != plan["cells_added"]:
                sys.exit(f"{name}: {count} spares in the leakage table, {plan['cells_added']} in the plan")
            own = released["corners"][corner]["own_w"]
            planned = plan["spare_leakage_nw"][corner.upper()]
            row += [f"{planned:.1f}", f"{total * 1e9:.1f}", f"{100 * total / own:.3f}%"]
        rows.append(row)
        print(f"{name}: " + ", ".join(f"{corner.upper()} {row[3 + 3 * i]} nW ({row[4 + 3 * i]} of the released own cells)"
                                      for i, corner in enumerate(CORNERS)))

    header = ["Level", "Clusters"] + [f"{label}, {corner.upper()}" for corner in CORNERS
                                      for label in ("Planned (nW)", "Measured (nW)", "Share")]
    lines = [".. list-table:: Leakage of the spare cells", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    open(args.rst, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
