#!/usr/bin/env python3
"""Leakage and sign-off power of one level by threshold flavour, cell class and unit."""
import argparse
import collections
import json
import re
import sys
import tomllib

FLAVOURS = ("L", "R", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OWN_CLASSES = ("clock tree", "clock gates", "registers", "hold buffers", "other logic")
APART_CLASSES = ("SRAM and black-box macros", "partitions", "physical cells")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF)")

GROUPS = (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("pad", "pad_power_mw"))
COMPONENTS = (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
              ("leakage", "leakage_power_mw"))
UNATTRIBUTED = "unattributed"


def cell_class(name, cell, master_type, sequential, clock, partitions):
    if master_type in PHYSICAL_TYPES or master_type.startswith("ENDCAP") or PHYSICAL_CELLS.match(cell):
        return "physical cells"
    if master_type == "BLOCK":
        return "partitions" if cell in partitions else "SRAM and black-box macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if sequential or REGISTER_CELLS.match(cell):
        return "registers"
    if clock:
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    return "other logic"


def flavour_of(cell):
    match = FLAVOUR.search(cell)
    return match.group(1) if match else None


def read_leakage(path, partitions):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "master_type", "linked", "sequential", "clock", "leakage_w"]
        if header != expected:
            sys.exit(f"{path}: columns {header}, expected {expected}")
        for line in table:
            name, cell, master_type, linked, sequential, clock, leakage = line.rstrip("\n").split("\t")
            rows.append({
                "instance": name,
                "cell": cell,
                "master_type": master_type,
                "linked": linked == "1",
                "clock": clock == "1",
                "class": cell_class(name, cell, master_type, sequential == "1", clock == "1", partitions),
                "leakage_w": float(leakage) if leakage else 0.0,
            })
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def summarize_leakage(rows, corner, path):
    summary = {
        "flavour": {flavour: {"cells": 0, "leakage_w": 0.0} for flavour in FLAVOURS},
        "class": {name: {"cells": 0, "leakage_w": 0.0} for name in OWN_CLASSES + APART_CLASSES},
        "unlinked": collections.Counter(),
    }
    for row in rows:
        group = row["class"]
        if not row["linked"]:
            summary["unlinked"][group] += 1
        summary["class"][group]["cells"] += 1
        summary["class"][group]["leakage_w"] += row["leakage_w"]
        if group in OWN_CLASSES:
            flavour = flavour_of(row["cell"])
            if flavour is None:
                sys.exit(f"{path}: {row['instance']} ({row['cell']}) has no threshold flavour")
            summary["flavour"][flavour]["cells"] += 1
            summary["flavour"][flavour]["leakage_w"] += row["leakage_w"]

    own_unlinked = sum(summary["unlinked"][group] for group in OWN_CLASSES)
    if own_unlinked:
        sys.exit(f"{path}: {own_unlinked} of the level's own cells have no Liberty at {corner}")
    summary["own_w"] = sum(summary["class"][group]["leakage_w"] for group in OWN_CLASSES)
    summary["own_cells"] = sum(summary["class"][group]["cells"] for group in OWN_CLASSES)
    summary["all_w"] = sum(entry["leakage_w"] for entry in summary["class"].values())
    summary["unlinked"] = dict(summary["unlinked"])
    return summary


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def microwatts(watts):
    value = watts * 1e6
    return f"{value:.3f}" if abs(value) >= 1 or value == 0 else f"{value:.4g}"


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def part_of(summary, key, label):
    if label == "own cells":
        return {"cells": summary["own_cells"], "leakage_w": summary["own_w"]}
    return summary[key][label]


def leakage_tables(level, corners):
    names = list(corners)
    ratio = "ss" in corners and "tt" in corners
    columns = ["cells"]
    for corner in names:
        columns += [f"{corner.upper()} (uW)", f"{corner.upper()} share (%)"]
    if ratio:
        columns.append("SS/TT")

    text = ""
    for key, first_column, labels, subject in (("flavour", "flavour", FLAVOURS, "threshold flavour"),
                                               ("class", "cell class", OWN_CLASSES, "class")):
        rows = []
        for label in labels + ("own cells",):
            row = [label, str(part_of(corners[names[0]], key, label)["cells"])]
            for corner in names:
                value = part_of(corners[corner], key, label)["leakage_w"]
                row += [microwatts(value), share(value, corners[corner]["own_w"])]
            if ratio:
                slow = part_of(corners["ss"], key, label)["leakage_w"]
                typical = part_of(corners["tt"], key, label)["leakage_w"]
                row.append(f"{slow / typical:.2f}" if typical else "-")
            rows.append(row)
        text += list_table(f"{level}: leakage of the level's own cells by {subject}", [first_column] + columns, rows)
        text += "\n"

    columns = ["part", "cells"] + [f"{corner.upper()} (uW)" for corner in names] + \
        [f"{corner.upper()} share (%)" for corner in names] + \
        [f"without Liberty at {corner.upper()}" for corner in names]
    rows = []
    for label in ("own cells",) + APART_CLASSES + ("level",):
        if label == "level":
            cells = sum(entry["cells"] for entry in corners[names[0]]["class"].values())
            values = [corners[corner]["all_w"] for corner in names]
            unlinked = [sum(corners[corner]["unlinked"].values()) for corner in names]
        else:
            cells = part_of(corners[names[0]], "class", label)["cells"]
            values = [part_of(corners[corner], "class", label)["leakage_w"] for corner in names]
            groups = OWN_CLASSES if label == "own cells" else (label,)
            unlinked = [sum(corners[corner]["unlinked"].get(group, 0) for group in groups) for corner in names]
        rows.append([label, str(cells)] + [microwatts(value) for value in values] +
                    [share(value, corners[corner]["all_w"]) for value, corner in zip(values, names)] +
                    [str(count) for count in unlinked])
    text += list_table(f"{level}: leakage of the level, macros and partitions apart", columns, rows)
    if corners[names[0]]["class"]["partitions"]["cells"]:
        text += ("\nA partition counts here with the leakage of its timing view, which states none. "
                 "Its cells are in its own level's tables.\n")
    return text


def command_leakage(args):
    partitions = set(args.partition)
    corners = {}
    for item in args.tsv:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"--tsv {item}: give CORNER=PATH")
        corners[corner] = summarize_leakage(read_leakage(path, partitions), corner, path)
    counts = {corner: summary["own_cells"] for corner, summary in corners.items()}
    if len(set(counts.values())) > 1:
        sys.exit(f"{args.level}: the corners count different own cells {counts}")
    text = leakage_tables(args.level, corners)
    write_outputs(args, text, {"level": args.level, "corners": corners})


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not outputs:
        sys.exit("no output pins in the LEF files given")
    return outputs


NET = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)")
PIN = re.compile(r"\.\s*(\w+)\s*\(")


def plain_name(token):
    return token[1:].strip() if token.startswith("\\") else token.strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "assign":
            sys.exit(f"{path}: assign statements are not followed")
        if keyword in ("", "module", "input", "output", "inout", "wire", "endmodule"):
            continue
        head = re.match(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
        if not head:
            continue
        pins = {}
        body = statement[head.end():]
        for match in PIN.finditer(body):
            depth = 1
            position = match.end()
            while depth and position < len(body):
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            connection = body[match.end():position - 1]
            pins[match.group(1)] = [plain_name(net.group(0)) for net in NET.finditer(connection)
                                    if not re.fullmatch(r"\d+", net.group(0))]
        instances.append((head.group(1), plain_name(head.group(2)), pins))
    if not instances:
        sys.exit(f"{path}: no instances")
    return instances


def named_unit(name, level, terminal):
    if "." in name:
        return name.split(".", 1)[0]
    return name if terminal == "block" else level


def attribute_units(instances, classes, outputs, level):
    """Unit of every instance: its own for named ones, else that of the
    nearest named register, clock gate or macro downstream of it."""
    driver = {}
    inputs = {}
    for cell, name, pins in instances:
        inputs[name] = []
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    driver[net] = name
            else:
                inputs[name].extend(nets)

    units = {}
    searched = set()
    reach = {}
    queue = collections.deque()
    for cell, name, pins in instances:
        group = classes.get(name)
        if group in ("registers", "clock gates"):
            units[name] = reach[name] = named_unit(name, level, "register")
            queue.append(name)
        elif group in ("SRAM and black-box macros", "partitions"):
            units[name] = reach[name] = named_unit(name, level, "block")
            queue.append(name)
        elif "." in name:
            units[name] = named_unit(name, level, "cell")

    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            source = driver.get(net)
            if source is None or source in reach:
                continue
            reach[source] = reach[name]
            if source not in units:
                units[source] = reach[name]
                searched.add(source)
            queue.append(source)
    return units, searched


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"{path}: columns {header}, expected {expected}")
        for line in table:
            name, cell, *values = line.rstrip("\n").split("\t")
            rows.append((name, cell, [float(value) for value in values]))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def command_signoff(args):
    figures = json.load(open(args.report))["figures"]
    missing = [key for key in [key for _, key in GROUPS + COMPONENTS] + ["power_mw"] if key not in figures]
    if missing:
        sys.exit(f"{args.report}: no {', '.join(missing)}")
    total_mw = figures["power_mw"]

    text = list_table(f"{args.level}: sign-off power by group (TT, sustained workload)",
                      ["group", "power (mW)", "share (%)"],
                      [[name, f"{figures[key]:.4f}", share(figures[key], total_mw)] for name, key in GROUPS] +
                      [["total", f"{total_mw:.4f}", "100.0"]])
    text += "\n"
    text += list_table(f"{args.level}: sign-off power by component",
                       ["component", "power (mW)", "share (%)"],
                       [[name, f"{figures[key]:.4f}", share(figures[key], total_mw)] for name, key in COMPONENTS] +
                       [["total", f"{total_mw:.4f}", "100.0"]])
    text += "\n"

    partitions = set(args.partition)
    classes = {row["instance"]: row["class"] for row in read_leakage(args.classes, partitions)}
    rows = read_instances(args.instances)
    unknown = [name for name, _, _ in rows if name not in classes]
    if unknown:
        sys.exit(f"{args.instances}: {len(unknown)} instances, such as {unknown[0]}, are not in {args.classes}, "
                 "so the two come from different layouts")

    instances = read_netlist(args.netlist)
    units, searched = attribute_units(instances, classes, read_lef_outputs(args.lef), args.level)
    in_netlist = {name for _, name, _ in instances}

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, values in rows:
        group = classes[name]
        entry = by_class[group]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        if group == "physical cells":
            continue
        unit = units.get(name, UNATTRIBUTED)
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += name in searched
        for index, value in enumerate(values):
            entry[index + 2] += value

    sum_w = [sum(values[index] for _, _, values in rows) for index in range(4)]
    columns = ["cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share (%)"]
    class_rows = []
    for group in OWN_CLASSES + APART_CLASSES:
        entry = by_class.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        class_rows.append([group, str(entry[0])] + [milliwatts(value) for value in entry[1:]] +
                          [share(entry[4], sum_w[3])])
    class_rows.append(["sum of instances", str(len(rows))] + [milliwatts(value) for value in sum_w] + ["100.0"])
    text += list_table(f"{args.level}: power of the sign-off's instances by cell class",
                       ["cell class"] + columns, class_rows)
    text += "\n"

    unit_rows = []
    order = sorted((unit for unit in by_unit if unit != UNATTRIBUTED), key=lambda unit: -by_unit[unit][5])
    for unit in order + [UNATTRIBUTED]:
        entry = by_unit.get(unit, [0, 0, 0.0, 0.0, 0.0, 0.0])
        unit_rows.append([unit, str(entry[0]), str(entry[1])] + [milliwatts(value) for value in entry[2:]] +
                         [share(entry[5], sum_w[3])])
    text += list_table(
        f"{args.level}: power of the sign-off's instances by unit, each cell without a hierarchical name "
        "counted for the first named register, clock gate or macro that it feeds (breadth-first search "
        "forwards through the routed netlist)",
        ["unit", "cells", "by search"] + columns[1:], unit_rows)
    text += (f"\nThe level's own registers count under {args.level}. An unattributed cell feeds no register, "
             "clock gate or macro, only output ports. Physical cells are left out.\n\n")

    # The sign-off adds each macro's figure from the limits, and each
    # partition's power from its own run, to what the instances hold.
    cells = collections.Counter(cell for _, cell, _ in rows)
    macro_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {}) if args.limits else {}
    parts = [["instances", len(rows), sum_w[3] * 1e3]]
    for cell, figure in sorted(macro_mw.items()):
        if cells[cell]:
            parts.append([f"{cell} from the limits ({figure} mW each)", cells[cell], cells[cell] * figure])
    for item in args.partition_report:
        cell, _, path = item.partition("=")
        figure = json.load(open(path))["figures"]["power_mw"]
        parts.append([f"{cell} from its own run ({figure:.4f} mW each)", cells[cell], cells[cell] * figure])
    accounted = sum(part[2] for part in parts)
    parts = [[label, str(count), f"{power:.4f}"] for label, count, power in parts]
    parts.append(["sum", "", f"{accounted:.4f}"])
    parts.append(["sign-off report", "", f"{total_mw:.4f}"])
    parts.append(["difference", "", f"{total_mw - accounted:.4f}"])
    text += list_table(f"{args.level}: the sign-off's total from its parts", ["part", "instances", "power (mW)"], parts)
    outside = sum(1 for name, _, _ in rows if name not in in_netlist and classes[name] != "physical cells")
    text += f"\n{outside} instances other than physical cells are not in the netlist.\n"
    result = {
        "level": args.level,
        "figures_mw": {key: figures[key] for _, key in GROUPS + COMPONENTS + (("total", "power_mw"),)},
        "instances_mw": sum_w[3] * 1e3,
        "accounted_mw": accounted,
        "by_class": {group: dict(zip(["cells", "internal_w", "switching_w", "leakage_w", "total_w"], entry))
                     for group, entry in by_class.items()},
        "by_unit": {unit: dict(zip(["cells", "searched_cells", "internal_w", "switching_w", "leakage_w",
                                    "total_w"], entry))
                    for unit, entry in by_unit.items()},
    }
    write_outputs(args, text, result)


def command_compare(args):
    before = json.load(open(args.before))
    after = json.load(open(args.after))
    corners = [corner for corner in before["corners"] if corner in after["corners"]]
    if args.corner:
        corners = [corner for corner in corners if corner in args.corner]
    if not corners:
        sys.exit("the two files share no corner")
    rows = []
    missed = []
    for corner in corners:
        old = before["corners"][corner]["own_w"]
        new = after["corners"][corner]["own_w"]
        if old <= 0:
            sys.exit(f"{args.before}: no own-cell leakage at {corner}")
        reduction = 100.0 * (old - new) / old
        rows.append([corner.upper(), microwatts(old), microwatts(new), f"{reduction:.1f}"])
        if args.min_reduction is not None and reduction < args.min_reduction:
            missed.append(f"{corner.upper()} {reduction:.1f}%")
        for flavour in FLAVOURS:
            old_flavour = before["corners"][corner]["flavour"][flavour]["leakage_w"]
            new_flavour = after["corners"][corner]["flavour"][flavour]["leakage_w"]
            if old_flavour or new_flavour:
                rows.append([f"{corner.upper()} {flavour}", microwatts(old_flavour), microwatts(new_flavour),
                             f"{100.0 * (old_flavour - new_flavour) / old_flavour:.1f}" if old_flavour else "-"])
    text = list_table(f"Leakage of own cells, {before['level']} against {after['level']}",
                      ["corner", "before (uW)", "after (uW)", "reduction (%)"], rows)
    print(text)
    if missed:
        print(f"FAIL reduction below {args.min_reduction}%: {', '.join(missed)}")
        sys.exit(1)
    if args.min_reduction is not None:
        print(f"pass: reduction of at least {args.min_reduction}% at {', '.join(c.upper() for c in corners)}")


def write_outputs(args, text, result):
    print(text)
    if args.rst:
        with open(args.rst, "w") as output:
            output.write(text)
    if args.json:
        with open(args.json, "w") as output:
            json.dump(result, output, indent=1)
            output.write("\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    leakage = commands.add_parser("leakage", help="own-cell leakage from the flow's leakage tables")
    leakage.add_argument("--level", required=True)
    leakage.add_argument("--tsv", action="append", required=True, metavar="CORNER=PATH")
    leakage.add_argument("--partition", action="append", default=[], help="cell name of a hardened partition")
    leakage.add_argument("--rst")
    leakage.add_argument("--json")
    leakage.set_defaults(run=command_leakage)

    signoff = commands.add_parser("signoff", help="the sign-off's power by group, class and unit")
    signoff.add_argument("--level", required=True)
    signoff.add_argument("--report", required=True, help="the sign-off's report.json")
    signoff.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    signoff.add_argument("--classes", required=True, help="a leakage table of the same layout")
    signoff.add_argument("--netlist", required=True, help="the routed Verilog netlist")
    signoff.add_argument("--lef", action="append", required=True, help="standard-cell LEF, for pin directions")
    signoff.add_argument("--partition", action="append", default=[], help="cell name of a hardened partition")
    signoff.add_argument("--limits", help="the level's limits, for the macros' power figures")
    signoff.add_argument("--partition-report", action="append", default=[], metavar="CELL=REPORT",
                         help="a partition's sign-off report.json, for its power")
    signoff.add_argument("--rst")
    signoff.add_argument("--json")
    signoff.set_defaults(run=command_signoff)

    compare = commands.add_parser("compare", help="own-cell leakage reduction between two leakage JSONs")
    compare.add_argument("before")
    compare.add_argument("after")
    compare.add_argument("--corner", action="append")
    compare.add_argument("--min-reduction", type=float, metavar="PCT")
    compare.set_defaults(run=command_compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
