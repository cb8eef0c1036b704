#!/usr/bin/env python3
"""The release 1.4 change as a PNG: the spares it uses, the other spares, the
new wiring by layer, and the sensor with its halo, in a window round them."""

import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import components, sizes  # noqa: E402
from handoff_picture import Canvas  # noqa: E402

CELL = (205, 205, 205)
MACRO = (150, 150, 150)
USED = (220, 30, 30)
SPARE = (250, 170, 60)
HALO = (40, 80, 220)
RULE = (90, 90, 90)
LAYERS = {"M1": (140, 60, 170), "M2": (30, 150, 60), "M3": (20, 120, 200), "M4": (160, 90, 20)}
FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SENSOR_HALO_UM = 4.0
LEGEND_HEIGHT = 72
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(path, names):
    """Each named net's wire segments as (layer, points) in DEF units."""
    wanted = {name.replace("[", "\\[").replace("]", "\\]") for name in names}
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = collections.defaultdict(collections.Counter)
    for match in re.finditer(r"\n\s*- (\S+) (.*?);", text[start:end], re.S):
        if match.group(1) not in wanted:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            part = re.sub(r"RECT \([^)]*\)", "", part)
            layer = part.split()[0]
            points, x, y = [], None, None
            for px, py in POINT.findall(part):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            found[match.group(1)][(layer, tuple(points))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--final", required=True, help="routed DEF after it")
    parser.add_argument("--plan", required=True, help="plan.json of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sensor", default="droop_temp_sensor")
    parser.add_argument("--margin", type=float, default=8.0, help="um round the change and the halo")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    used = set(plan["spares"])
    size = sizes([f for pattern in args.lef for f in glob.glob(pattern)])
    units, placed = components(args.final)
    missing = sorted({cell[0] for cell in placed.values() if cell[0] not in size})
    if missing:
        raise SystemExit("no LEF size for %s" % " ".join(missing[:5]))
    before = segments(args.start, plan["nets"])
    after = segments(args.final, plan["nets"])
    new = [(layer, points) for net in after for (layer, points) in after[net] - before.get(net, collections.Counter())]
    if not new:
        raise SystemExit("no new wiring in %s" % args.final)

    # window round the used spares, the new wiring and the sensor's halo
    xs = [p[0] / units for _, points in new for p in points]
    ys = [p[1] / units for _, points in new for p in points]
    for name in sorted(used):
        master, x, y, _ = placed[name]
        xs += [x, x + size[master][0]]
        ys += [y, y + size[master][1]]
    sensor = next((cell for cell in placed.values() if cell[0] == args.sensor), None)
    if sensor:
        width, height = size[sensor[0]]
        xs += [sensor[1] - SENSOR_HALO_UM, sensor[1] + width + SENSOR_HALO_UM]
        ys += [sensor[2] - SENSOR_HALO_UM, sensor[2] + height + SENSOR_HALO_UM]
    left, right = min(xs) - args.margin, max(xs) + args.margin
    bottom, top = min(ys) - args.margin, max(ys) + args.margin
    scale = args.width / (right - left)
    layout_height = int((top - bottom) * scale)
    canvas = Canvas(args.width, layout_height + LEGEND_HEIGHT)

    def pixel(x, y):
        return int((x - left) * scale), int((top - y) * scale)

    # Cells that cross the window's edge are cut at it, so that none reaches
    # into the legend band below the layout.
    def rectangle(x0, y0, x1, y1, rgb, filled):
        x_left, y_bottom = pixel(x0, y0)
        x_right, y_top = pixel(x1, y1)
        if filled:
            y_bottom = min(max(y_bottom, y_top + 1), layout_height)
            canvas.box(x_left, y_top, max(x_right, x_left + 1), y_bottom, rgb)
        else:
            canvas.frame(x_left, y_top, max(x_right - 1, x_left), max(y_bottom - 1, y_top), rgb)

    for name, (master, x, y, _) in placed.items():
        width, height = size[master]
        if FILLERS.match(master) or x > right or x + width < left or y > top or y + height < bottom:
            continue
        if name in used:
            colour = USED
        elif name.startswith("spare_"):
            colour = SPARE
        else:
            colour = MACRO if width > 5 and height > 5 else CELL
        rectangle(x + 0.02, y + 0.02, x + width - 0.02, y + height - 0.02, colour, True)
    if sensor:
        width, height = size[sensor[0]]
        rectangle(sensor[1] - SENSOR_HALO_UM, sensor[2] - SENSOR_HALO_UM, sensor[1] + width + SENSOR_HALO_UM,
                  sensor[2] + height + SENSOR_HALO_UM, HALO, False)

    for layer, points in new:
        colour = LAYERS.get(layer, (0, 0, 0))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            a = pixel(x0 / units, y0 / units)
            b = pixel(x1 / units, y1 / units)
            for step in range(max(abs(b[0] - a[0]), abs(b[1] - a[1])) + 1):
                fraction = step / max(1, max(abs(b[0] - a[0]), abs(b[1] - a[1])))
                px = round(a[0] + (b[0] - a[0]) * fraction)
                py = round(a[1] + (b[1] - a[1]) * fraction)
                if py < layout_height:
                    canvas.dot(px, py, colour)

    # the used spares on top of their wiring
    for name in sorted(used):
        master, x, y, _ = placed[name]
        width, height = size[master]
        rectangle(x, y, x + width, y + height, USED, True)
        rectangle(x - 0.3, y - 0.3, x + width + 0.3, y + height + 0.3, (0, 0, 0), False)

    # legend band below the layout
    canvas.box(0, layout_height, args.width, layout_height + 1, RULE)
    canvas.text(8, layout_height + 14, "%s: %d SPARES USED (RED), OTHER SPARES (ORANGE)" % (args.title, len(used)))
    canvas.text(8, layout_height + 40, "NEW WIRING M1 (PURPLE) M2 (GREEN) M3 (BLUE) M4 (BROWN), SENSOR HALO (BLUE FRAME)")
    canvas.save(args.out)
    print("%s: %d spares used, %d new wire segments, window %.0f x %.0f um" % (
        args.out, len(used), len(new), right - left, top - bottom))
    return 0


if __name__ == "__main__":
    sys.exit(main())
