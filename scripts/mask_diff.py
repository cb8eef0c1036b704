#!/usr/bin/env python3
"""GDS layers whose drawn shapes differ between two streams of the same top
cell. The top cell's own shapes and instances are compared first, which
bounds the change; every layer is then flattened through the whole
hierarchy inside that window and XORed, so that a via enclosure lying
within a cell's pin is no change of its mask."""

import argparse
import collections
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um round the changed shapes")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology, for the layer names")
    parser.add_argument("--expect", nargs="+", required=True, help="names of the layers that may and must change")
    args = parser.parse_args()

    text = open(args.technology).read()
    layer_names = {(int(layer), int(datatype)): name
                   for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not layer_names:
        raise SystemExit("no layer map in %s" % args.technology)

    (first, first_top), (second, second_top) = read(args.before), read(args.after)
    if first.dbu != second.dbu:
        raise SystemExit("the streams have different database units")

    # the top cell's instances and own shapes, which bound the change
    window = db.Box()
    placed = []
    for layout, cell in ((first, first_top), (second, second_top)):
        placed.append(collections.Counter((layout.cell(i.cell_index).name, str(i.trans)) for i in cell.each_inst()))
    changed_instances = (placed[0] - placed[1]) + (placed[1] - placed[0])
    for layout, cell, counter in ((first, first_top, placed[0] - placed[1]), (second, second_top, placed[1] - placed[0])):
        for instance in cell.each_inst():
            if counter[(layout.cell(instance.cell_index).name, str(instance.trans))]:
                window += instance.bbox()
    keys = sorted({(info.layer, info.datatype) for layout, _ in ((first, 0), (second, 0)) for info in layout.layer_infos()})
    for layer, datatype in keys:
        regions = []
        for layout, cell in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
        window += (regions[0] ^ regions[1]).bbox()
    names = collections.Counter(name for name, _ in changed_instances.elements())
    print("top instances that differ: %s" % (", ".join("%s %d" % item for item in sorted(names.items())) or "none"))
    if window.empty():
        print("MASK DIFF FAIL: no layer differs" if args.expect else "MASK DIFF PASS: no layer differs")
        return 1 if args.expect else 0
    window = window.enlarged(int(args.margin / first.dbu))
    print("window %.3f %.3f %.3f %.3f um" % (window.left * first.dbu, window.bottom * first.dbu,
                                             window.right * first.dbu, window.top * first.dbu))

    # each layer through the whole hierarchy inside the window
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout, cell in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(cell.begin_shapes_rec_touching(index, window)) & db.Region(window)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            name = layer_names.get((layer, datatype), "%d/%d" % (layer, datatype))
            changed.append(name)
            print("%s (%d/%d): %d polygons differ, %.3f um2" % (name, layer, datatype, difference.count(),
                                                               difference.area() * first.dbu * first.dbu))
    unexpected = sorted(set(changed) - set(args.expect))
    kept = sorted(set(args.expect) - set(changed))
    if unexpected or kept:
        print("MASK DIFF FAIL: %s changed%s" % (" ".join(changed) or "nothing",
              "".join([", not expected: " + " ".join(unexpected) if unexpected else "",
                       ", expected but unchanged: " + " ".join(kept) if kept else ""])))
        return 1
    print("MASK DIFF PASS: %d masks change, %s" % (len(changed), " ".join(changed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
