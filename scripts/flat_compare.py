#!/usr/bin/env python3
"""Worst slack of each flat timing session against an earlier release's, within a tolerance."""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+): (setup|hold) worst (-?[0-9.]+) ps")


def worst(path):
    found = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    if not found:
        sys.exit(f"FAIL {path}: no worst slack")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="summary.txt of the earlier release's flat timing")
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args()

    before, after = worst(args.before), worst(args.after)
    failed = 0
    for key in sorted(before):
        name, check = key
        if key not in after:
            print(f"FAIL {name} {check}: not in {args.after}")
            failed += 1
            continue
        change = after[key] - before[key]
        verdict = "PASS" if change >= -args.tolerance_ps else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name} {check}: {before[key]:.1f} to {after[key]:.1f} ps ({change:+.1f})")
    print(f"flat compare: {len(before) - failed} of {len(before)} within {args.tolerance_ps:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
