#!/usr/bin/env python3
"""Hold a level of one speed grade to the footprint of another: outline,
pins and fixed instances in the DEFs, size and pin shapes in the LEFs."""

import argparse
import re
import sys


def def_footprint(path, instances):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and pins and components):
        raise SystemExit("GRADE FAIL: %s has no units, die area, pins or components" % path)
    found = {}
    for entry in re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                raise SystemExit("GRADE FAIL: %s: pin %s has a port without layer or placement" % (path, name))
            for layer in layers:
                shapes.append((layer[0], tuple(int(v) for v in layer[1:]), (int(place.group(1)), int(place.group(2))),
                               place.group(3)))
        if not shapes:
            raise SystemExit("GRADE FAIL: %s: pin %s has no port" % (path, name))
        found[name] = sorted(shapes)
    if len(found) != int(pins.group(1)):
        raise SystemExit("GRADE FAIL: %s lists %s pins and holds %d" % (path, pins.group(1), len(found)))
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        if match.group(1) in instances:
            place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            placed[match.group(1)] = (match.group(2), place.groups() if place else None)
    return int(units.group(1)), die.group(1).split(), found, placed


def lef_footprint(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not body:
        raise SystemExit("GRADE FAIL: %s has no macro %s" % (path, macro))
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body.group(1))
    if not size:
        raise SystemExit("GRADE FAIL: %s: macro %s has no size" % (path, macro))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body.group(1), re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        raise SystemExit("GRADE FAIL: %s: macro %s has no pins" % (path, macro))
    return size.groups(), pins


def compare_pins(kind, reference, other, faults):
    for name in sorted(set(reference) - set(other)):
        faults.append("%s pin %s is missing" % (kind, name))
    for name in sorted(set(other) - set(reference)):
        faults.append("%s pin %s is new" % (kind, name))
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            faults.append("%s pin %s differs: %s, reference %s" % (kind, name, other[name][:2], reference[name][:2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference-lef")
    parser.add_argument("--lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--instance", action="append", default=[], help="an instance whose place must be kept")
    args = parser.parse_args()
    if bool(args.reference_lef) != bool(args.lef):
        raise SystemExit("GRADE FAIL: give both LEFs or neither")

    faults = []
    units, die, pins, placed = def_footprint(args.reference_def, args.instance)
    other_units, other_die, other_pins, other_placed = def_footprint(args.def_file, args.instance)
    if (units, die) != (other_units, other_die):
        faults.append("die area %s at %d units, reference %s at %d" % (" ".join(other_die), other_units,
                                                                       " ".join(die), units))
    compare_pins("DEF", pins, other_pins, faults)
    for name in args.instance:
        if name not in placed:
            faults.append("instance %s is not in the reference" % name)
        elif placed[name] != other_placed.get(name):
            faults.append("instance %s is at %s, reference %s" % (name, other_placed.get(name), placed[name]))
    checked = "%d DEF pins, %d instances" % (len(pins), len(args.instance))

    if args.lef:
        size, lef_pins = lef_footprint(args.reference_lef, args.macro)
        other_size, other_lef_pins = lef_footprint(args.lef, args.macro)
        if size != other_size:
            faults.append("LEF size %s x %s, reference %s x %s" % (other_size + size))
        compare_pins("LEF", lef_pins, other_lef_pins, faults)
        checked += ", %d LEF pins" % len(lef_pins)

    for fault in faults:
        print("FAULT %s" % fault)
    if faults:
        print("GRADE FAIL: %s: %d faults against the reference" % (args.macro, len(faults)))
        return 1
    print("GRADE PASS: %s keeps the reference outline, %s" % (args.macro, checked))
    return 0


if __name__ == "__main__":
    sys.exit(main())
