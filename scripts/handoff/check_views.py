#!/usr/bin/env python3
import argparse
import re
import sys


def base(name):
    return re.sub(r"\[\d+\]$", "", name.strip("{}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="macro names")
    parser.add_argument("--supplies", nargs="*", default=[])
    args = parser.parse_args()

    faults = []
    pins = {}
    files = 0
    for log in args.log:
        current = None
        ended = False
        read = {"lef": set(), "liberty": set()}
        kinds = set()
        for line in open(log):
            line = line.rstrip("\n")
            if line.startswith("VIEW "):
                words = line.split()
                current = None if words[1] == "end" else words[2]
                ended = ended or words[1] == "end"
                if current:
                    files += 1
                    kinds.add(words[1])
                    print(f"read {words[1]} {current}")
                continue
            if line.startswith("MACRO "):
                _, kind, name, *names = line.split()
                read[kind].add(name)
                pins.setdefault(name, {}).setdefault(kind, set()).update(base(pin) for pin in names)
                continue
            if line.startswith("FAULT") or "ERROR" in line:
                faults.append(f"{current or log}: {line}")
            elif "WARNING" in line and current:
                print(f"  {line}")
        if not ended:
            faults.append(f"{log}: the session ended before every view was read")
        for kind, names in read.items():
            if kind not in kinds:
                continue
            for name in args.expect:
                if name not in names:
                    faults.append(f"{log}: no {kind} view of {name}")

    # the same ports in both views, supplies aside
    for name in args.expect:
        kinds = pins.get(name, {})
        if "lef" in kinds and "liberty" in kinds:
            lef = kinds["lef"] - set(args.supplies)
            liberty = kinds["liberty"] - set(args.supplies)
            for pin in sorted(lef - liberty):
                faults.append(f"{name}: pin {pin} in the LEF only")
            for pin in sorted(liberty - lef):
                faults.append(f"{name}: pin {pin} in the Liberty only")

    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults or not files else "pass"
    print(f"views read by the router: {files} files, {len(faults)} faults: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
