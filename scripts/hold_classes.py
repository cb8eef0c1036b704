#!/usr/bin/env python3
"""Hold buffers grouped by the start and end of the path each one delays."""
import argparse
import collections
import re
import sys

MACRO_CELLS = re.compile(r"\((fakeram\w*|droop_temp_sensor)\)")
PARTITION_CELLS = re.compile(r"\((field_search|xp_cache)\)")
LINE = re.compile(r"^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+([v^]\s+)?(.*)$")


def kind_of(name, cell, description):
    if "input port" in description:
        return "input port"
    if "output port" in description:
        return "output port"
    if MACRO_CELLS.search(cell or ""):
        return "sensor" if "droop_temp_sensor" in cell else "SRAM"
    if PARTITION_CELLS.search(cell or ""):
        return "partition pin"
    return "register"


def parse_block(name, lines):
    text = "\n".join(lines)
    start = re.search(r"Startpoint: (\S+)\s*\n?\s*\((.+?)\)", text)
    end = re.search(r"Endpoint: (\S+)\s*\n?\s*\((.+?)\)", text)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", text, re.M)
    if not (start and end and slack):
        return None
    sections = text.split("data arrival time")
    launch, capture = None, None
    start_cell = end_cell = ""
    end_pin = ""
    rows = [LINE.match(line) for line in sections[0].splitlines()]
    rows = [row for row in rows if row]
    previous = None
    for row in rows:
        description = row.group(4)
        if description.startswith("input external delay"):
            launch = float(previous.group(2)) if previous else 0.0
            break
        if description.startswith(start.group(1) + "/"):
            launch = float(row.group(2))
            start_cell = description
            break
        previous = row
    for row in rows:
        description = row.group(4)
        if description.startswith(end.group(1) + "/") or description.startswith(end.group(1) + " ("):
            end_pin = description.split()[0]
            end_cell = description
    required = [LINE.match(line) for line in sections[1].split("data required time")[0].splitlines()]
    required = [row for row in required if row]
    previous = None
    for row in required:
        description = row.group(4)
        if description.startswith(("clock uncertainty", "clock reconvergence", "library hold", "output external")):
            capture = float(previous.group(2)) if previous else 0.0
            break
        previous = row
    start_clock = re.search(r"clocked by (\S+?)\)?$", start.group(2))
    end_clock = re.search(r"clocked by (\S+?)\)?$", end.group(2))
    if launch is None or capture is None:
        return None
    start_kind = kind_of(start.group(1), start_cell, start.group(2))
    end_kind = kind_of(end.group(1), end_cell, end.group(2))
    label = f"{start_kind} to {end_kind}"
    if end_pin.endswith(("/SI", "/SE")):
        label += f" ({end_pin.rsplit('/', 1)[1]}, scan)"
    if start_clock and end_clock and start_clock.group(1) != end_clock.group(1):
        label += f" ({start_clock.group(1)} to {end_clock.group(1)})"
    return {"buffer": name, "class": label, "slack": float(slack.group(1)), "launch": launch,
            "capture": capture, "end": end.group(1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = collections.OrderedDict()
    current = None
    for line in open(args.paths, errors="replace"):
        if line.startswith("BUFFER "):
            current = line.split()[1]
            blocks[current] = []
        elif current:
            blocks[current].append(line.rstrip("\n"))
    if not blocks:
        print(f"{args.paths}: no hold buffers reported")
        return 1

    unread = []
    classes = collections.defaultdict(list)
    for name, lines in blocks.items():
        path = parse_block(name, lines)
        if path is None:
            if any(line.strip() for line in lines) and "No paths found" not in "\n".join(lines):
                unread.append(name)
            else:
                classes["no timed path through it"].append(None)
            continue
        classes[path["class"]].append(path)

    table = [f"hold buffers of {args.level}: {len(blocks)}",
             f"{'class':58} {'buffers':>7} {'ends':>5} {'launch':>8} {'capture':>8} {'skew':>7} {'slack':>7}"]
    for label, paths in sorted(classes.items(), key=lambda item: -len(item[1])):
        timed = [path for path in paths if path]
        if not timed:
            table.append(f"{label:58} {len(paths):7d}")
            continue
        launch = sum(path["launch"] for path in timed) / len(timed)
        capture = sum(path["capture"] for path in timed) / len(timed)
        ends = len({path["end"] for path in timed})
        slack = min(path["slack"] for path in timed)
        table.append(f"{label:58} {len(paths):7d} {ends:5d} {launch:8.1f} {capture:8.1f} "
                     f"{capture - launch:7.1f} {slack:7.1f}")
    table.append("launch and capture: mean clock arrival (ps) at the start and end of the paths; "
                 "skew: capture minus launch")
    if unread:
        table.append(f"UNREAD {len(unread)} reports, such as {unread[0]}")
    open(args.out, "w").write("\n".join(table) + "\n")
    print("\n".join(table))
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
