#!/usr/bin/env python3
import argparse
import re
import sys

# words of Tcl that would reach outside the file
OUTSIDE = re.compile(r"(^|\[|;)\s*(source|read_\w+|open|exec|glob|file|load|package|cd)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, default=0)
    args = parser.parse_args()

    faults = []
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
    for line in open(args.log):
        line = line.rstrip("\n")
        if line.startswith("CHECK "):
            section = line.split()[1]
            seen.add(section)
            continue
        listing = listing and line.startswith("  ")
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
    if "end" not in seen:
        faults.append(f"the session ended early (status {args.status})")

    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "pass"
    print(f"{args.sdc}: {len(lines)} lines read on the final netlist, {len(faults)} faults: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
