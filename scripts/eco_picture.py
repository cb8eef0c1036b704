#!/usr/bin/env python3
"""The ECO region as a PNG: cells kept, cells added, cells swept, and the
rerouted wiring, from the released and the patched DEF."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_picture import Canvas  # noqa: E402

KEPT = (200, 200, 200)
ADDED = (220, 40, 40)
SWEPT = (40, 80, 220)
WIRE = (30, 150, 60)
FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def sizes(lefs):
    found = {}
    for path in lefs:
        name = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                found[name] = (float(match.group(1)), float(match.group(2)))
    return found


def components(path):
    units = 1000
    cells = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return units, cells


def wires(path, names, units):
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    segments = []
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for route in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            points = []
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
            segments.extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="files of the rerouted nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lef_files = [f for pattern in args.lef for f in glob.glob(pattern)]
    size = sizes(lef_files)
    units, before = components(args.released)
    _, after = components(args.patched)
    added = {n: c for n, c in after.items() if n not in before and not FILLERS.match(c[0])}
    swept = {n: c for n, c in before.items() if n not in after and not FILLERS.match(c[0])}
    if not added:
        raise SystemExit("no cell was added")
    names = {line.strip().replace("\\", "") for path in args.nets for line in open(path) if line.strip()}
    segments = wires(args.patched, names, units)

    boxes = list(added.values()) + list(swept.values())
    low_x = min(c[1] for c in boxes) - 5
    low_y = min(c[2] for c in boxes) - 5
    high_x = max(c[1] + size.get(c[0], (0, 0))[0] for c in boxes) + 5
    high_y = max(c[2] + size.get(c[0], (0, 0))[1] for c in boxes) + 5
    scale = args.width / (high_x - low_x)
    canvas = Canvas(args.width, int((high_y - low_y) * scale) + 40)

    def pixel(x, y):
        return int((x - low_x) * scale), int((high_y - y) * scale) + 40

    def draw(cell, rgb, filled):
        master, x, y, _ = cell
        width, height = size.get(master, (0.054, 0.27))
        x0, y1 = pixel(x, y)
        x1, y0 = pixel(x + width, y + height)
        if filled:
            canvas.box(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), rgb)
        canvas.frame(x0, y0, max(x1 - 1, x0), max(y1 - 1, y0), rgb)

    for cell in after.values():
        if not FILLERS.match(cell[0]) and cell[1] < high_x and cell[2] < high_y \
                and cell[1] + size.get(cell[0], (0, 0))[0] > low_x and cell[2] + size.get(cell[0], (0, 0))[1] > low_y:
            draw(cell, KEPT, False)
    for (x0, y0), (x1, y1) in segments:
        a, b = pixel(x0, y0), pixel(x1, y1)
        steps = max(abs(b[0] - a[0]), abs(b[1] - a[1]), 1)
        for i in range(steps + 1):
            canvas.dot(a[0] + (b[0] - a[0]) * i // steps, a[1] + (b[1] - a[1]) * i // steps, WIRE)
    for cell in swept.values():
        draw(cell, SWEPT, False)
    for cell in added.values():
        draw(cell, ADDED, True)
    canvas.text(8, 8, f"ECO REGION {low_x:.1f} {low_y:.1f} TO {high_x:.1f} {high_y:.1f} UM: "
                      f"{len(added)} ADDED (RED) {len(swept)} SWEPT (BLUE) WIRING OF {len(names)} NETS (GREEN)")
    canvas.save(args.out)
    print(f"{args.out}: {len(added)} added, {len(swept)} swept, {len(segments)} wire segments")


if __name__ == "__main__":
    main()
