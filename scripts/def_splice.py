#!/usr/bin/env python3
"""Replace the named nets' entries of one DEF's NETS section with another's.

The ECO's routing runs on a copy whose other nets are held as special
nets, so only the touched nets' wiring is taken from it.
"""

import argparse
import re
import sys


def net_entries(lines):
    """NETS section bounds, and each entry's name with its line span."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    i = start + 1
    while i < end:
        match = re.match(r"\s*- (\S+)", lines[i])
        if not match:
            raise SystemExit(f"unread line {i + 1}: {lines[i].rstrip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[match.group(1)] = (first, i + 1)
        i += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with every net")
    parser.add_argument("--routed", required=True, help="DEF whose entries for the nets are taken")
    parser.add_argument("--nets", nargs="+", required=True, help="files of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [n.strip() for path in args.nets for n in open(path) if n.strip()]
    _, _, base_entries = net_entries(base)
    _, _, routed_entries = net_entries(routed)

    escaped = {}
    for name in base_entries:
        escaped[name.replace("\\", "")] = name
    replace = {}
    for name in names:
        key = escaped.get(name.replace("\\", ""))
        if key is None or key not in routed_entries:
            raise SystemExit(f"net {name} is missing from the base or the routed DEF")
        first, last = routed_entries[key]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"net {name} has no wiring in the routed DEF")
        replace[base_entries[key][0]] = (base_entries[key][1], entry)

    out = []
    i = 0
    while i < len(base):
        if i in replace:
            last, entry = replace[i]
            out.extend(entry)
            i = last
        else:
            out.append(base[i])
            i += 1
    open(args.out, "w").write("".join(out))
    print(f"{len(replace)} nets spliced into {args.out}")


if __name__ == "__main__":
    sys.exit(main())
