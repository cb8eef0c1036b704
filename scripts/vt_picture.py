#!/usr/bin/env python3
"""A level's threshold flavours as a PNG: LVT, SLVT and RVT cells, macros,
and the sites of removed cells, from the routed DEF before and after an ECO
(or from one routed DEF)."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import FILLERS, components, sizes  # noqa: E402
from handoff_picture import Canvas  # noqa: E402

LVT = (225, 90, 60)
RVT = (70, 110, 210)
SLVT = (235, 190, 20)
MACRO = (150, 150, 150)
REMOVED = (20, 170, 60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", help="the layout before the ECO, whose removed cells are drawn")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    size = sizes([f for pattern in args.lef for f in glob.glob(pattern)])
    _, after = components(args.patched)
    before = components(args.released)[1] if args.released else {}
    removed = {n: c for n, c in before.items() if n not in after and not FILLERS.match(c[0])}
    cells = [c for c in after.values() if not FILLERS.match(c[0])]
    if not cells:
        raise SystemExit("no placed cell in %s" % args.patched)
    missing = sorted({c[0] for c in cells if c[0] not in size})
    if missing:
        raise SystemExit("no LEF size for %s" % " ".join(missing[:5]))

    high_x = max(c[1] + size[c[0]][0] for c in cells)
    high_y = max(c[2] + size[c[0]][1] for c in cells)
    scale = args.width / high_x
    canvas = Canvas(args.width, int(high_y * scale) + 40)

    def draw(cell, rgb, filled):
        master, x, y, _ = cell
        width, height = size.get(master, (0.054, 0.27))
        x0, y1 = int(x * scale), int((high_y - y) * scale) + 40
        x1, y0 = int((x + width) * scale), int((high_y - y - height) * scale) + 40
        if filled:
            canvas.box(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), rgb)
        else:
            canvas.frame(x0, y0, max(x1 - 1, x0), max(y1 - 1, y0), rgb)

    counts = {"L": 0, "R": 0, "SL": 0}
    for cell in cells:
        master = cell[0]
        if master.endswith("_ASAP7_75t_L"):
            counts["L"] += 1
            draw(cell, LVT, True)
        elif master.endswith("_ASAP7_75t_R"):
            counts["R"] += 1
            draw(cell, RVT, True)
        elif master.endswith("_ASAP7_75t_SL"):
            counts["SL"] += 1
            draw(cell, SLVT, True)
        else:
            draw(cell, MACRO, False)
    for cell in removed.values():
        draw(cell, REMOVED, True)
    if args.released:
        canvas.text(8, 8, f"{args.title}: {counts['L']} LVT (RED) {counts['R']} RVT (BLUE) "
                          f"{len(removed)} REMOVED (GREEN)")
    else:
        canvas.text(8, 8, f"{args.title}: {counts['L']} LVT (RED) {counts['SL']} SLVT (YELLOW) "
                          f"{counts['R']} RVT (BLUE)")
    canvas.save(args.out)
    print(f"{args.out}: {counts['L']} LVT, {counts['SL']} SLVT, {counts['R']} RVT, {len(removed)} removed")


if __name__ == "__main__":
    main()
