#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# words of Tcl that would reach outside the file
OUTSIDE = re.compile(r"(^|\[|;)\s*(source|read_\w+|open|exec|glob|file|load|package|cd)\b")


def spare_registers(path):
    """Clock pins of the map's spare registers: idle ones on their cluster's tie low, those in use, and idle
    ones on a clock net."""
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or not {"instance", "cluster", "pins", "state"} <= set(rows[0]):
        raise ValueError(f"{path} is no spare-cell map")
    idle, used, clocked = set(), {}, {}
    for row in rows:
        tied = dict(pin.split("=", 1) for pin in row["pins"].split() if "=" in pin)
        if "CLK" not in tied:
            continue
        if row["state"] == "available" and tied["CLK"] == f"spare_{row['cluster']}_low":
            idle.add(f"{row['instance']}/CLK")
        elif row["state"] == "in use":
            used[f"{row['instance']}/CLK"] = tied["CLK"]
        elif row["state"] == "available":
            clocked[f"{row['instance']}/CLK"] = tied["CLK"]
    return idle, used, clocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--spares", help="the level's spare-cell map, whose idle registers have no clock")
    parser.add_argument("--clocked-spares", action="store_true",
                        help="every spare register of the map is on the clock tree, so none may lack a clock")
    args = parser.parse_args()
    if args.clocked_spares and not args.spares:
        parser.error("--clocked-spares needs --spares")
    idle, used, clocked = spare_registers(args.spares) if args.spares else (set(), {}, {})

    faults = []
    if args.clocked_spares:
        faults += [f"spare map: {pin} is tied low, where every spare register must be on the clock tree"
                   for pin in sorted(idle)]
        idle = set()
        if not clocked:
            faults.append(f"spare map: {args.spares} lists no spare register on a clock net")
    lines = open(args.sdc).read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if OUTSIDE.search(line):
            faults.append(f"line {number} reaches outside the file: {line.strip()}")
        if "-reference_pin" in line:
            faults.append(f"line {number} has a reference pin: {line.strip()}")

    section = None
    seen = set()
    listing = False
    unclocked = None
    unclocked_lists = []
    for line in open(args.log):
        line = line.rstrip("\n")
        if line.startswith("CHECK "):
            section = line.split()[1]
            seen.add(section)
            continue
        listing = listing and line.startswith("  ")

        # unclocked pins are allowed on idle spare registers of the map alone
        if unclocked is not None and line.startswith("  "):
            pin = line.strip()
            if pin in idle:
                unclocked["idle"] += 1
            elif args.clocked_spares and pin in clocked:
                faults.append(f"check_setup: {pin} has no clock, where the spare map puts it on {clocked[pin]}")
            else:
                faults.append(f"check_setup: {pin} has no clock and is no idle spare register")
            continue
        unclocked = None
        count = re.match(r"Warning: There are (\d+) unclocked register/latch pins\.$", line)
        if section == "check_setup" and count and (idle or args.clocked_spares):
            unclocked = {"count": int(count.group(1)), "idle": 0}
            unclocked_lists.append(unclocked)
            continue

        if line.startswith("FAULT"):
            faults.append(line[6:])
        elif section == "read_sdc" and re.search(r"ERROR|WARNING|not found", line):
            faults.append(f"read: {line.strip()}")
        elif section == "check_setup" and (line.startswith("Warning:") or "ERROR" in line
                                           or (line.startswith("  ") and listing)):
            faults.append(f"check_setup: {line.strip()}")
            listing = True
            continue
        elif section == "check_setup" and line.strip():
            print(f"note: {line.strip()[:200]}")
        elif section is None and "ERROR" in line:
            faults.append(f"load: {line.strip()}")
    for listed in unclocked_lists:
        if listed["idle"] != listed["count"]:
            faults.append(f"check_setup: {listed['count']} unclocked register pins, "
                          f"{listed['idle']} of them on idle spare registers")
        else:
            print(f"note: {listed['count']} unclocked register pins, each the tied clock of an idle spare register")
    for pin, net in sorted(used.items()):
        if "check_setup" in seen and not any(pin in fault for fault in faults):
            print(f"note: spare register pin {pin} is in use and clocked, on {net}")
    if args.clocked_spares and clocked and "check_setup" in seen and not unclocked_lists:
        print(f"note: no unclocked register pins, and the map's {len(clocked)} idle spare registers are each "
              f"on a clock net")
    if "end" not in seen:
        faults.append(f"the session ended early (status {args.status})")

    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "pass"
    print(f"{args.sdc}: {len(lines)} lines read on the final netlist, {len(faults)} faults: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
