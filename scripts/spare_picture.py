#!/usr/bin/env python3
"""A level's spare clusters as a PNG: cells, macros, each cluster with its
reach R drawn as a diamond, and the sensor's halo where there is one."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import FILLERS, components, sizes  # noqa: E402
from handoff_picture import Canvas  # noqa: E402

CELL = (190, 190, 190)
MACRO = (110, 110, 110)
SPARE = (220, 30, 30)
REACH = (60, 120, 220)
HALO = (20, 160, 60)
SENSOR_HALO_UM = 4.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--sensor", default="droop_temp_sensor")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    size = sizes([f for pattern in args.lef for f in glob.glob(pattern)])
    units, placed = components(args.def_file)
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.def_file).read())
    if not corners:
        raise SystemExit("no DIEAREA in %s" % args.def_file)
    die = [int(value) / units for value in corners.groups()]
    missing = sorted({c[0] for c in placed.values() if c[0] not in size})
    if missing:
        raise SystemExit("no LEF size for %s" % " ".join(missing[:5]))
    clusters = {}
    for name, cell in placed.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(cell)
    if not clusters:
        raise SystemExit("no spare cluster in %s" % args.def_file)

    high_x, high_y = die[2], die[3]
    scale = args.width / high_x
    canvas = Canvas(args.width, int(high_y * scale) + 40)

    def pixel(x, y):
        return int(x * scale), int((high_y - y) * scale) + 40

    def rectangle(x0, y0, x1, y1, rgb, filled):
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        if filled:
            canvas.box(left, top, max(right, left + 1), max(bottom, top + 1), rgb)
        else:
            canvas.frame(left, top, max(right - 1, left), max(bottom - 1, top), rgb)

    for name, (master, x, y, _) in placed.items():
        width, height = size[master]
        if FILLERS.match(master) or name.startswith("spare_"):
            continue
        block = width > 5 and height > 5
        rectangle(x, y, x + width, y + height, MACRO if block else CELL, not block)
        if master == args.sensor:
            rectangle(x - SENSOR_HALO_UM, y - SENSOR_HALO_UM, x + width + SENSOR_HALO_UM,
                      y + height + SENSOR_HALO_UM, HALO, False)

    steps = 400
    for number, cells in sorted(clusters.items()):
        xs = [c[1] + size[c[0]][0] / 2 for c in cells]
        ys = [c[2] + size[c[0]][1] / 2 for c in cells]
        centre_x, centre_y = sum(xs) / len(xs), sum(ys) / len(ys)
        for step in range(steps):
            turn = 4.0 * step / steps
            side, fraction = int(turn), turn - int(turn)
            dx = [1 - fraction, -fraction, fraction - 1, fraction][side] * args.radius
            dy = [fraction, 1 - fraction, -fraction, fraction - 1][side] * args.radius
            px, py = pixel(centre_x + dx, centre_y + dy)
            if 0 <= px < args.width and 40 <= py < canvas.height:
                canvas.dot(px, py, REACH)
        for master, x, y, _ in cells:
            width, height = size[master]
            rectangle(x, y, x + width, y + height, SPARE, True)
        left = min(c[1] for c in cells)
        right = max(c[1] + size[c[0]][0] for c in cells)
        bottom = min(c[2] for c in cells)
        top = max(c[2] + size[c[0]][1] for c in cells)
        rectangle(left - 1, bottom - 1, right + 1, top + 1, SPARE, False)

    spares = sum(len(cells) for cells in clusters.values())
    canvas.text(8, 8, "%s: %d SPARE CLUSTERS, %d CELLS (RED), REACH %.0f UM (BLUE)"
                % (args.title, len(clusters), spares, args.radius))
    canvas.save(args.out)
    print("%s: %d clusters, %d cells" % (args.out, len(clusters), spares))


if __name__ == "__main__":
    main()
