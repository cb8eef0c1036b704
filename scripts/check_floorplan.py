#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Prints one line per fault and exits 1 if there is any.
"""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_FILES = glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef"))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TRANSPARENT = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_settings(path):
    """Variables of a config.mk and the files it includes; of make's expansions only $(NAME)."""
    settings = {}
    pending = [path]
    while pending:
        name = pending.pop(0)
        for line in open(name).read().replace("\\\n", " ").splitlines():
            line = line.split("#")[0].strip()
            include = re.match(r"include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
            if include:
                pending.append(os.path.join(os.path.dirname(name), include.group(1)))
                continue
            match = re.match(r"(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), match.group(2))
                if "$(" not in value:
                    settings.setdefault(match.group(1), " ".join(value.split()))
    return settings


def read_lefs(extra):
    """Size of each macro and, for blocks, the edges that hold signal pins."""
    sizes, pin_edges = {}, {}
    for path in LEF_FILES + extra:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if "CLASS BLOCK" not in body:
                continue
            edges = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin.group(2) and "USE" in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    if x0 <= 0.001:
                        edges.add("W")
                    elif x1 >= width - 0.001:
                        edges.add("E")
                    elif y0 <= 0.001:
                        edges.add("S")
                    elif y1 >= height - 0.001:
                        edges.add("N")
            pin_edges[name] = edges
    return sizes, pin_edges


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {},
              "signal_layers": set(), "special_layers": set()}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units, y / units + 0.27))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1).split(";") if match else []

    for statement in section("COMPONENTS"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif statement.strip().startswith("-"):
            name, master = statement.split()[1:3]
            design["components"][name] = {"master": master, "status": "UNPLACED"}
    for statement in section("PINS"):
        if not statement.strip().startswith("-"):
            continue
        name = statement.split()[1]
        pin = {"use": re.search(r"\+ USE (\S+)", statement).group(1), "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
               "direction": re.search(r"\+ DIRECTION (\S+)", statement).group(1)}
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            pin["x"], pin["y"] = int(place.group(1)) / units, int(place.group(2)) / units
        design["pins"][name] = pin
    for statement in section("NETS"):
        if statement.strip().startswith("-"):
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    for statement in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    return design


def netlist_area(path, sizes, blocks):
    """Standard-cell area of a netlist."""
    area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if master in sizes and master not in blocks:
            area += sizes[master][0] * sizes[master][1]
    return area


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def facing_edges(edges, orient):
    """Pin edges of a macro after its orientation (R0, MY, MX and R180 only)."""
    flip_x = {"E": "W", "W": "E"}
    flip_y = {"N": "S", "S": "N"}
    result = set()
    for edge in edges:
        if orient in ("FN", "S"):
            edge = flip_x.get(edge, edge)
        if orient in ("FS", "S"):
            edge = flip_y.get(edge, edge)
        result.add(edge)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="flow/<level>/config.mk")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--limits", help="signoff/<level>.limits.toml")
    parser.add_argument("--lef", action="append", default=os.environ.get("FLOORPLAN_LEFS", "").split(),
                        help="LEF of a partition or black box that the level places (repeatable)")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes, pin_edges = read_lefs(args.lef)
    design = read_def(args.def_file)
    faults = []
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        print("FAULT no LEF for %s" % " ".join(unknown))
        return 1
    macros = {name: c for name, c in components.items() if c["master"] in pin_edges}
    cells = {name: c for name, c in components.items() if c["master"] not in pin_edges}

    # utilization at the floorplan: synthesized cells and macros over the
    # core, which the rows and the macros that stand where rows were cut span
    boxes = {name: placed_box(m, sizes) for name, m in macros.items()}
    spans = design["rows"] + list(boxes.values())
    core = (min(b[0] for b in spans), min(b[1] for b in spans), max(b[2] for b in spans), max(b[3] for b in spans))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros.values())
    start = 100.0 * (netlist_area(args.netlist, sizes, pin_edges) + macro_area) / core_area
    placed = 100.0 * (sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                          if not c["master"].startswith("TAPCELL")) + macro_area) / core_area
    if "CORE_UTILIZATION" in settings:
        target = float(settings["CORE_UTILIZATION"])
        print("utilization: %.1f%% at the floorplan (target %.0f%%), %.1f%% placed" % (start, target, placed))
        if abs(start - target) > 1.0:
            faults.append("utilization %.1f%% at the floorplan, not %.0f%%" % (start, target))
    else:
        print("utilization: %.1f%% at the floorplan, %.1f%% placed" % (start, placed))

    # A level whose outline is fixed (the top) must keep it.
    if "DIE_AREA" in settings:
        outline = [float(value) for value in settings["DIE_AREA"].split()]
        if any(abs(a - b) > 0.001 for a, b in zip(outline, design["die"])):
            faults.append("die is %s, not DIE_AREA %s" % (" ".join("%g" % v for v in design["die"]),
                                                          settings["DIE_AREA"]))

    # every instance placed; macros fixed, inside the core, on the grid, apart, with clear halos
    for name, component in components.items():
        if component["status"] == "UNPLACED":
            faults.append("%s is not placed" % name)
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    partitions = settings.get("PARTITIONS", "").split()
    sensor = settings.get("SENSOR_INSTANCE")
    for name, box in boxes.items():
        if macros[name]["status"] != "FIXED":
            faults.append("macro %s is %s, not fixed" % (name, macros[name]["status"]))
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            faults.append("macro %s lies outside the core" % name)
        if abs(box[1] / 2.16 - round(box[1] / 2.16)) > 0.001 or abs(box[0] / 0.432 - round(box[0] / 0.432)) > 0.001:
            faults.append("macro %s is off the 0.432 x 2.16 um grid" % name)
        # A partition lies on the macro grid in both directions, so it may
        # also be mirrored about the x axis.
        allowed = ("N", "FN", "FS") if macros[name]["master"] in partitions else ("N", "FN")
        if macros[name]["orient"] not in allowed:
            faults.append("macro %s is %s, which moves its pins off the M4 tracks" % (name, macros[name]["orient"]))
        for other, other_box in boxes.items():
            if other > name and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append("macros %s and %s overlap" % (name, other))
        if name == sensor:
            keep_x = keep_y = float(settings["SENSOR_HALO"])
        else:
            keep_x, keep_y = halo_x, halo_y
        keep_out = (box[0] - keep_x, box[1] - keep_y, box[2] + keep_x, box[3] + keep_y)
        for cell_name, cell in cells.items():
            if "x" not in cell:
                continue
            width, height = sizes[cell["master"]]
            if cell["x"] < keep_out[2] - 0.001 and keep_out[0] < cell["x"] + width - 0.001 and \
                    cell["y"] < keep_out[3] - 0.001 and keep_out[1] < cell["y"] + height - 0.001:
                faults.append("cell %s lies in the keep-out of %s" % (cell_name, name))

    # macro pin edges face logic: another macro's pins across a column, or open core
    facing = settings.get("MACRO_FACING_PATTERN")
    for name, box in boxes.items():
        edges = facing_edges(pin_edges[macros[name]["master"]], macros[name]["orient"])
        for edge in edges:
            gap = {"W": box[0] - core[0], "E": core[2] - box[2], "S": box[1] - core[1], "N": core[3] - box[3]}[edge]
            if gap < 10.0:
                faults.append("macro %s has its pins on edge %s, %.1f um from the core edge" % (name, edge, gap))
        if facing and re.fullmatch(facing.replace("*", ".*"), name):
            partner, blocked = None, False
            for other, other_box in boxes.items():
                if other == name:
                    continue
                other_edges = facing_edges(pin_edges[macros[other]["master"]], macros[other]["orient"])
                overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
                east = "E" in edges and other_box[0] >= box[2] - 0.001
                west = "W" in edges and other_box[2] <= box[0] + 0.001
                if overlap > 0 and (east or west):
                    blocked = True
                    if re.fullmatch(facing.replace("*", ".*"), other) and \
                            (east and "W" in other_edges or west and "E" in other_edges):
                        partner = other
            if blocked and partner is None:
                faults.append("macro %s faces no other macro of %s across a column" % (name, facing))

    # ports on their edges, supply pins on the strap layer, all layers within the limit
    die = design["die"]
    sides = [entry.split(":", 1) for entry in settings["PIN_SIDES"].split()]
    top_layer = settings["MAX_ROUTING_LAYER"]
    supply_layer = settings["SUPPLY_PIN_LAYER"]
    if args.limits:
        limits = open(args.limits).read()
        for key, value in (("top_layer", top_layer), ("top_supply_layer", supply_layer)):
            locked = re.search(r'^%s\s*=\s*"(\S+)"' % key, limits, re.M)
            if locked and LAYERS.index(value) > LAYERS.index(locked.group(1)):
                faults.append("%s is %s in the flow, above %s in the limits" % (key, value, locked.group(1)))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {supply_layer}:
                faults.append("supply pin %s on %s, not %s" % (name, " ".join(sorted(pin["layers"])), supply_layer))
            continue
        if any(LAYERS.index(layer) > LAYERS.index(top_layer) for layer in pin["layers"]):
            faults.append("pin %s on %s, above %s" % (name, " ".join(pin["layers"]), top_layer))
        side = next((s for s, pattern in sides if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name.replace("\\", ""))), None)
        if side is None:
            faults.append("pin %s has no side in PIN_SIDES" % name)
            continue
        if "x" not in pin:
            faults.append("pin %s is not placed" % name)
            continue
        actual = {"W": abs(pin["x"] - die[0]), "S": abs(pin["y"] - die[1]),
                  "E": abs(pin["x"] - die[2]), "N": abs(pin["y"] - die[3])}
        if actual[side] > 0.5:
            faults.append("pin %s is not on edge %s" % (name, side))
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(supply_layer):
            faults.append("supply wiring on %s, above %s" % (layer, supply_layer))
    for layer in design["signal_layers"]:
        if LAYERS.index(layer) > LAYERS.index(top_layer):
            faults.append("signal wiring on %s, above %s" % (layer, top_layer))

    # scan chains: scan_in[i] through buffers to SI, QN to the next SI, the last to scan_out[i]
    loads, drivers = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                output = design["pins"][pin]["direction"] == "OUTPUT"
            else:
                output = pin in ("Y", "QN")
            if (instance == "PIN") == output:
                loads.setdefault(net, []).append((instance, pin))
            else:
                drivers[(instance, pin)] = net

    def follow(net, wanted):
        """Pins named wanted and scan outputs that a net reaches through buffers and inverters."""
        found, inverted = [], {net: False}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"] if instance in components else ""
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(((instance, pin), inverted[current]))
                elif pin == wanted:
                    found.append(((instance, pin), inverted[current]))
                elif pin == "A" and (TRANSPARENT.match(master) or INVERTING.match(master)):
                    following = drivers.get((instance, "Y"))
                    if following and following not in inverted:
                        inverted[following] = inverted[current] ^ bool(INVERTING.match(master))
                        queue.append(following)
        return found

    scan_flops = {name for name, c in cells.items() if c["master"].startswith("SDFH")}
    plain_flops = [name for name, c in cells.items() if re.match(r"(DFF|DHL|DLL|SDFL)", c["master"])]
    for name in plain_flops:
        faults.append("flop %s (%s) is not a scan flop" % (name, components[name]["master"]))
    enabled = {instance for (instance, pin), inverted in follow("scan_en", "SE") if pin == "SE" and not inverted}
    for name in sorted(scan_flops - enabled):
        faults.append("scan flop %s has SE off scan_en" % name)

    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    lengths = []
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        length = 0
        end = None
        while True:
            reached = [key for key, inverted in follow(net, "SI")]
            if len(reached) != 1:
                faults.append("chain %d: %s reaches %d scan inputs" % (chain, net, len(reached)))
                break
            instance, pin = reached[0]
            if instance == "PIN":
                end = pin
                break
            if instance in seen:
                faults.append("chain %d: %s is stitched twice" % (chain, instance))
                break
            seen.add(instance)
            length += 1
            net = drivers.get((instance, "QN"))
            if net is None:
                faults.append("chain %d: %s drives nothing" % (chain, instance))
                break
        if end is not None and end != "scan_out[%d]" % chain:
            faults.append("chain %d ends at %s" % (chain, end))
        lengths.append(length)
    print("scan chains: %s flops" % " + ".join(str(n) for n in lengths))
    for name in sorted(scan_flops - seen):
        faults.append("scan flop %s is on no chain" % name)

    # Chains are balanced among those of one clock. Where each chain follows
    # a clock domain of its own (SCAN_CHAIN_CLOCKS), the domains set their
    # lengths and no rule applies.
    clocks = settings.get("SCAN_CHAIN_CLOCKS", "").split() or ["*"] * chains
    for clock in sorted(set(clocks)):
        shared = [length for length, own in zip(lengths, clocks) if own == clock]
        if len(shared) > 1 and max(shared) - min(shared) > max(1, max(shared) // 20):
            faults.append("chains are unbalanced: %s" % shared)

    for fault in faults[:200]:
        print("FAULT " + fault)
    if len(faults) > 200:
        print("FAULT and %d more" % (len(faults) - 200))
    print("%d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
