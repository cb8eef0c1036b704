#!/usr/bin/env python3
"""Collect the hand-off folder of every level from its build and its sign-off run."""

import argparse
import csv
import datetime
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_picture  # noqa: E402

TOP = "acl_classifier"
PARTITIONS = ("field_search", "xp_cache")
LEVELS = PARTITIONS + (TOP,)
SUPPLIES = {"field_search": ("VDD", "VSS"), "xp_cache": ("VDD", "VSS"), TOP: ("VDD", "VSS", "VDD_SNS")}
MODES = ("func", "shift")
TIMING_REPORTS = (("SS", "setup"), ("SS", "hold"), ("FF", "hold"))
SPEF_CORNERS = ("SS", "TT", "FF")
LIBRARY_CORNERS = ("ss", "tt", "ff")
SENSOR = "droop_temp_sensor"
SENSOR_FILES = ("droop_temp_sensor.lef", "droop_temp_sensor_ss.lib", "droop_temp_sensor_tt.lib",
                "droop_temp_sensor_ff.lib", "droop_temp_sensor_stub.v")
BUDGETS = "sdc/partition_budgets.tcl"
BENCH = ("tb/",)
SECTIONS = ("slack", "parasitics", "corners", "power", "ir")
FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct")
PICTURE_BOXES = ("field_search", "xp_cache", SENSOR, "fakeram")
SPARE_COLUMNS = ("instance", "master", "x_um", "y_um", "orientation", "cluster", "pins", "state")
SPARE_STATES = ("available", "in use", "tie")
INTERFACE = "doc/interface.rst"
REGISTER_COLUMNS = ("offset", "name", "bits", "access", "domain", "reset", "description")
REGISTER_ACCESS = ("RO", "WO", "RW", "RC")

faults = []


def fault(message):
    faults.append(message)
    print(f"FAULT {message}")


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


class Collection:
    def __init__(self, root, staging):
        self.root = root
        self.staging = staging
        self.rows = []

    def source(self, path):
        return os.path.join(self.root, path)

    def need(self, path):
        full = self.source(path)
        if not os.path.isfile(full):
            fault(f"missing {path}")
            return None
        if os.path.getsize(full) == 0:
            fault(f"empty {path}")
            return None
        return full

    def copy(self, path, destination, made_by, source=None):
        """Copy one input and hash it on the way."""
        full = self.need(path)
        if full is None:
            return None
        target = os.path.join(self.staging, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        hasher = hashlib.sha256()
        with open(full, "rb") as reader, open(target, "wb") as writer:
            for block in iter(lambda: reader.read(1 << 20), b""):
                hasher.update(block)
                writer.write(block)
        self.rows.append((destination, hasher.hexdigest(), os.path.getsize(target), made_by, source or path))
        return target

    def write(self, destination, text, made_by, sources):
        target = os.path.join(self.staging, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as stream:
            stream.write(text)
        self.added(destination, made_by, sources)
        return target

    def added(self, destination, made_by, sources):
        target = os.path.join(self.staging, destination)
        self.rows.append((destination, digest(target), os.path.getsize(target), made_by, sources))


# sign-off reports

def read_report(collection, level, run_dir):
    path = f"{run_dir}/report.json"
    full = collection.need(path)
    if full is None:
        return None
    try:
        report = json.load(open(full))
    except (OSError, ValueError) as error:
        fault(f"{path}: unreadable ({error})")
        return None
    for key in ("name", "verdict", "checks", "figures", "inputs"):
        if key not in report:
            fault(f"{path}: no section {key}")
            return None
    if report["name"] != os.path.basename(run_dir):
        fault(f"{path}: the run is of {report['name']}, not {os.path.basename(run_dir)}")
    if report["verdict"] != "PASS":
        fault(f"{level}: sign-off verdict {report['verdict']}, not PASS")
    for name in SECTIONS:
        check = report["checks"].get(name)
        if not isinstance(check, dict):
            fault(f"{path}: no section checks.{name}")
        elif check.get("status") != "pass":
            fault(f"{path}: checks.{name} is {check.get('status')}, not pass")
    for name in FIGURES:
        if not isinstance(report["figures"].get(name), (int, float)):
            fault(f"{path}: no figure {name}")

    marker = collection.source(f"{run_dir}/.signoff")
    report["start"] = os.path.getmtime(marker) if os.path.isfile(marker) else None
    if report["start"] is None:
        fault(f"{run_dir}: no run marker, so the run's start is unknown")
    report["end"] = os.path.getmtime(full)
    report["digest"] = digest(full)
    report["path"] = path
    return report


def run_name(report):
    start = utc(report["start"]) if report.get("start") else "unknown start"
    return (f"signoff/{report['name']}.toml, {start} to {utc(report['end'])}, "
            f"verdict {report['verdict']}, report.json sha256 {report['digest'][:16]}")


def check_inputs(collection, level, report, notes, bench):
    """Every input that the run hashed must be unchanged now.

    A bench file is only noted, since no handed-off file is made from it.
    """
    changed = 0
    for path, recorded in sorted(report["inputs"].items()):
        full = path if os.path.isabs(path) else collection.source(path)
        if os.path.isfile(full) and digest(full) == recorded:
            continue
        changed += 1
        state = "is gone" if not os.path.isfile(full) else "has changed"
        if path.startswith(bench):
            notes.append(f"{level}: bench input {path} {state} since the sign-off run")
            print(f"NOTE {notes[-1]}")
        else:
            fault(f"{level}: input {path} of the sign-off run {state}")
    return len(report["inputs"]) - changed


def not_after(collection, path, seconds, level):
    full = collection.source(path)
    if seconds and os.path.isfile(full) and os.path.getmtime(full) > seconds:
        fault(f"{path} was written after the sign-off run of {level} started, so that run may not have judged it")


# timing

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((MET|VIOLATED)\)", re.M)
ENDPOINT = re.compile(r"^Endpoint:\s+(\S+)", re.M)


def worst_slack(path):
    text = open(path, errors="replace").read()
    slacks = [float(value) for value, _ in SLACK.findall(text)]
    endpoints = ENDPOINT.findall(text)
    if not slacks:
        return None, None
    index = slacks.index(min(slacks))
    return min(slacks), endpoints[index] if index < len(endpoints) else "?"


def timing(collection, level, report, run_dir, made_by):
    lines = [f"{'mode':6} {'corner':6} {'check':6} {'report (ps)':>11} {'sign-off (ps)':>13}  endpoint"]
    for mode in MODES:
        for corner, check in TIMING_REPORTS:
            source = f"{run_dir}/timing/{mode}/{corner}/{check}.rpt"
            target = collection.copy(source, f"{level}/timing/{level}.{mode}.{corner}.{check}.rpt", made_by)
            if target is None:
                continue
            slack, endpoint = worst_slack(target)
            if slack is None:
                fault(f"{source}: no slack in the report")
                continue
            if slack < 0:
                fault(f"{source}: slack {slack * 1000:.1f} ps")
            figure = report["figures"].get(f"{check}_slack_{mode}_{corner}_ns")
            if not isinstance(figure, (int, float)):
                fault(f"{run_dir}/report.json: no figure {check}_slack_{mode}_{corner}_ns")
                figure = float("nan")
            lines.append(f"{mode:6} {corner:6} {check:6} {slack * 1000:11.1f} {figure * 1000:13.1f}  {endpoint}")
    figures = report["figures"]
    lines.append("")
    lines.append("sign-off figures over every mode and corner: setup %.1f ps, hold %.1f ps" % (
        figures.get("setup_slack_ns", float("nan")) * 1000, figures.get("hold_slack_ns", float("nan")) * 1000))
    return lines


def flat_timing(collection, flat_dir, flat_log, run_dirs, made_by):
    """Reports of the flat run across the levels, which must postdate every sign-off run."""
    log = collection.copy(flat_log, f"{TOP}/timing/flat/flat.log", made_by)
    if log is not None:
        verdicts = re.findall(r"^FLAT TIMING (PASS|FAIL)\b.*$", open(log, errors="replace").read(), re.M)
        if not verdicts:
            fault(f"{flat_log}: no verdict of the flat run")
        elif verdicts[-1] != "PASS":
            fault(f"{flat_log}: the flat run ends in FAIL")
    summary = collection.copy(f"{flat_dir}/summary.txt", f"{TOP}/timing/flat/summary.txt", made_by)
    if summary is None:
        return []
    stamp = os.path.getmtime(collection.source(f"{flat_dir}/summary.txt"))
    for level in LEVELS:
        for name in ["layout/final.v"] + [f"parasitics/{corner}.spef" for corner in SPEF_CORNERS]:
            path = collection.source(f"{run_dirs[level]}/{name}")
            if os.path.isfile(path) and os.path.getmtime(path) > stamp:
                fault(f"{flat_dir}/summary.txt is older than {run_dirs[level]}/{name}, so the flat run timed another layout")
    text = open(summary, errors="replace").read()
    lines = ["flat timing across the levels", f"{'mode':6} {'corner':6} {'check':6} {'worst (ps)':>11}"]
    for mode in MODES:
        for corner, check in TIMING_REPORTS:
            session = f"{mode}.{corner}"
            for kind in ("paths", "end"):
                collection.copy(f"{flat_dir}/{session}/{check}.{kind}.txt",
                                f"{TOP}/timing/flat/{session}.{check}.{kind}.txt", made_by)
            match = re.search(r"^%s: %s worst (-?[\d.]+) ps" % (re.escape(session), check), text, re.M)
            if not match:
                fault(f"{flat_dir}/summary.txt: no worst {check} slack of {session}")
                continue
            if float(match.group(1)) < 0:
                fault(f"flat timing {session} {check}: slack {match.group(1)} ps")
            lines.append(f"{mode:6} {corner:6} {check:6} {float(match.group(1)):11.1f}")
    return lines


# static drop

def read_ir_log(path):
    text = open(path, errors="replace").read()
    values = {}
    for key, label in (("supply", "Supply voltage"), ("worst_voltage", "Worstcase voltage"),
                       ("worst_drop", "Worstcase IR drop"), ("percent", "Percentage drop"),
                       ("power", "Total power")):
        match = re.search(r"^%s\s*:\s*(\S+)" % label, text, re.M)
        if match:
            values[key] = float(match.group(1))
    block = re.search(r"^#+ IR report #+$.*?^#+$", text, re.M | re.S)
    values["block"] = block.group(0) if block else ""
    return values


def ir_net(collection, level, net, run_dir, supply, made_by, report):
    items = {item.get("name"): item for item in report["checks"].get("ir", {}).get("items", [])}
    item = items.get(f"drop/{net}")
    if item is None:
        fault(f"{run_dir}/report.json: no item drop/{net} in checks.ir")
    log = collection.copy(f"{run_dir}/ir/{net}.log", f"{level}/ir/{level}.{net}.log", made_by)
    table = collection.copy(f"{run_dir}/ir/{net}.voltage.csv",
                            f"{level}/ir/{level}.{net}.voltage.csv", made_by)
    if log is None or table is None:
        return None
    values = read_ir_log(log)
    for key in ("supply", "worst_drop", "percent"):
        if key not in values:
            fault(f"{run_dir}/ir/{net}.log: no {key.replace('_', ' ')} in the IR report")
            return None
    if not values["block"]:
        fault(f"{run_dir}/ir/{net}.log: no IR report block")
        return None
    ground = values["supply"] == 0.0
    nominal = supply if ground else values["supply"]
    pins = []
    with open(table, newline="") as stream:
        reader = csv.DictReader(stream)
        try:
            for row in reader:
                voltage = float(row["Voltage"])
                drop = voltage if ground else values["supply"] - voltage
                pins.append((drop, row["Instance"], row["Terminal"], row["Layer"],
                             float(row["X location"]), float(row["Y location"])))
        except (KeyError, ValueError) as error:
            fault(f"{run_dir}/ir/{net}.voltage.csv: unreadable row ({error})")
            return None
    if not pins:
        fault(f"{run_dir}/ir/{net}.voltage.csv: no pins")
        return None
    pins.sort(reverse=True)
    worst = pins[0]

    # the worst pin must agree with the report's worst node to its three figures
    if abs(worst[0] - values["worst_drop"]) > 0.01 * values["worst_drop"] + 1e-5:
        fault(f"{level} {net}: worst pin drop {worst[0] * 1000:.3f} mV, "
              f"the IR report's worst {values['worst_drop'] * 1000:.3f} mV")

    lines = [f"{level} {net} static drop, from the sign-off run's IR analysis", ""]
    if item:
        lines += [f"sign-off: {item.get('status')} drop/{net}: {item.get('text')}", ""]
    lines.append(values["block"])
    lines.append("")
    lines.append(f"worst drop {worst[0] * 1000:.2f} mV ({100 * worst[0] / nominal:.2f}% of {nominal:.2f} V) "
                 f"at ({worst[4]:.3f}, {worst[5]:.3f}) um, {worst[3]}, pin {worst[1]}/{worst[2]}")
    lines.append("")
    lines.append(f"{'drop (mV)':>10}  {'x (um)':>9}  {'y (um)':>9}  layer  pin")
    for drop, instance, terminal, layer, x, y in pins[:20]:
        lines.append(f"{drop * 1000:10.3f}  {x:9.3f}  {y:9.3f}  {layer:5}  {instance}/{terminal}")
    collection.write(f"{level}/ir/{level}.{net}.txt", "\n".join(lines) + "\n", "make handoff",
                     f"{run_dir}/ir/{net}.log, {net}.voltage.csv")
    return {"net": net, "pins": pins, "worst": worst, "percent": 100 * worst[0] / nominal, "nominal": nominal}


def read_outline(def_path, lef_paths):
    """Die area and the placed macros of the top's DEF, in um."""
    sizes = {}
    for path in lef_paths:
        text = open(path, errors="replace").read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    units = 1000.0
    die = None
    text = []
    with open(def_path, errors="replace") as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                text.append(line)
    boxes = []
    for name, master, body in re.findall(r"-\s+(\S+)\s+(\S+)([^;]*);", "".join(text)):
        if not master.startswith(PICTURE_BOXES) or master not in sizes:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not place:
            continue
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        label = name.split(".")[-2] if master.startswith("fakeram") and "." in name else name
        boxes.append((label, x, y, x + width, y + height))
    return die, boxes


def drop_picture(collection, result, def_path, lef_paths):
    die, boxes = read_outline(collection.source(def_path), [collection.source(path) for path in lef_paths])
    if die is None:
        fault(f"{def_path}: no die area")
        return
    net = result["net"]
    worst = result["worst"]
    points = [(x, y, drop * 1000) for drop, _, _, _, x, y in result["pins"]]
    destination = f"{TOP}/ir/{TOP}.{net}.drop.png"
    target = os.path.join(collection.staging, destination)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    title = [f"{TOP} {net} static drop at the pins",
             f"worst {worst[0] * 1000:.2f} mV ({result['percent']:.2f}%) at ({worst[4]:.1f}, {worst[5]:.1f}) um"]
    handoff_picture.drop_map(target, title, die, points, (worst[4], worst[5], worst[0] * 1000), boxes)
    collection.added(destination, "make handoff", f"{net}.voltage.csv, {def_path}")


# power

def power(collection, level, report, run_dir, made_by):
    check = report["checks"].get("power", {})
    figures = check.get("figures", {}) if isinstance(check, dict) else {}
    lines = [f"{level} power, from the sign-off run's workload on the final netlist with its parasitics", ""]
    if not figures:
        fault(f"{run_dir}/report.json: the power section has no figures")
    lines.append(f"{'figure':32} value")
    for name, entry in sorted(figures.items()):
        value = entry.get("value") if isinstance(entry, dict) else entry
        lines.append(f"{name:32} {value:.3f}" if isinstance(value, float) else f"{name:32} {value}")
    lines.append("")
    for item in check.get("items", []) if isinstance(check, dict) else []:
        lines.append(f"{item.get('status', '?'):5} {item.get('name', '?')}: {item.get('text', '')}")
    for note in check.get("notes", []) if isinstance(check, dict) else []:
        lines.append(f"note: {note}")

    table = collection.copy(f"{run_dir}/power/instances.tsv",
                            f"{level}/power/{level}.instances.tsv", made_by)
    if table is not None:
        rows = []
        with open(table, newline="") as stream:
            try:
                for row in csv.DictReader(stream, delimiter="\t"):
                    rows.append((float(row["total_w"]), row["instance"], row["cell"]))
            except (KeyError, ValueError) as error:
                fault(f"{run_dir}/power/instances.tsv: unreadable row ({error})")
        if not rows:
            fault(f"{run_dir}/power/instances.tsv: no instances")
        rows.sort(reverse=True)
        lines.append("")
        lines.append(f"{'power (mW)':>10}  instance (cell)")
        for total, instance, cell in rows[:20]:
            lines.append(f"{total * 1000:10.3f}  {instance} ({cell})")
    collection.write(f"{level}/power/{level}.power.txt", "\n".join(lines) + "\n", "make handoff",
                     f"{run_dir}/report.json, power/instances.tsv")
    return figures


# constraints and views of the hand-off views step

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) ", re.M)


def clock_periods(source, copy, figures):
    """Functional constraints must time each clock at the period of the sign-off run."""
    periods = {name: float(value) for name, value in CLOCK.findall(open(copy, errors="replace").read())}
    for key, value in sorted(figures.items()):
        match = re.fullmatch(r"period_(\w+)_ns", key)
        if not match or not isinstance(value, (int, float)):
            continue
        clock = match.group(1)
        if clock not in periods:
            fault(f"{source}: no clock {clock}, which the sign-off run timed")
        elif abs(periods[clock] - value * 1000) > 0.05:
            fault(f"{source}: {clock} is not at the {value * 1000:.1f} ps of the sign-off run")


def handoff_views(collection, level, views_dir, checks_dir, build, report):
    made_by = "make handoff-views"
    for mode in MODES:
        for corner in LIBRARY_CORNERS:
            name = f"{level}.{mode}.{corner}.sdc"
            source = f"{views_dir}/{level}/{name}"
            target = collection.copy(source, f"{level}/constraints/{name}", made_by)
            if target is not None and mode == "func":
                clock_periods(source, target, report["figures"])
            collection.copy(f"{checks_dir}/{name}.log", f"checks/{name}.log", made_by)
    views = [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in LIBRARY_CORNERS]
    for name in views:
        if level == TOP:
            collection.copy(f"{views_dir}/{level}/{name}", f"{level}/{name}", made_by)
        else:
            same_file(collection, f"{views_dir}/{level}/{name}", f"{build}/views/{name}")


def same_file(collection, copy, original):
    """A view that the read-backs checked must be the one handed off."""
    if collection.need(copy) and collection.need(original):
        if digest(collection.source(copy)) != digest(collection.source(original)):
            fault(f"{copy} differs from {original}, so the read-backs checked another view")


def view_checks(collection, views_dir, checks_dir):
    made_by = "make handoff-views"
    for name in ["views.log"] + [f"liberty_{corner}.log" for corner in LIBRARY_CORNERS]:
        collection.copy(f"{checks_dir}/{name}", f"checks/{name}", made_by)
    for name in SENSOR_FILES:
        if name.endswith((".lef", ".lib")):
            same_file(collection, f"{views_dir}/{SENSOR}/{name}", f"views/{name}")


# spare-cell map

def spare_map(collection, level, folder, def_path, report):
    """The coverage check's map, made from the very DEF that the sign-off run read."""
    made_by = "make handoff-views"
    signed = report["inputs"].get(def_path)
    if signed is None:
        fault(f"{report['path']}: the sign-off run of {level} read no {def_path}, so no spare map can be tied to it")

    # the DEF's digests before and after the check
    record = f"{folder}/{level}_def.sha256"
    if collection.need(record):
        lines = open(collection.source(record), errors="replace").read().splitlines()
        if len(lines) < 2:
            fault(f"{record}: {len(lines)} digests of the DEF, not one before and one after the check")
        for line in dict.fromkeys(lines):
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                fault(f"{record}: unparsed line: {line}")
            elif fields[1] != def_path:
                fault(f"{record}: the spare map of {level} was made from {fields[1]}, not from {def_path}")
            elif signed and fields[0] != signed:
                fault(f"{record}: the spare map of {level} was made from a {def_path} with sha256 {fields[0][:16]}, "
                      f"which its sign-off run did not read")

    # the check's verdict and counts
    counted = counted_in_use = None
    log = collection.copy(f"{folder}/{level}_coverage.log", f"checks/{level}_coverage.log", made_by)
    if log is not None:
        text = open(log, errors="replace").read()
        verdicts = re.findall(r"^SPARE COVERAGE (PASS|FAIL)\b", text, re.M)
        checked = re.search(r"^level (\S+): (.+), radius [\d.]+ um$", text, re.M)
        cells = re.search(r"^spare cells: (\d+), \d+ available, (\d+) in use$", text, re.M)
        ties = re.search(r"^tie cells: (\d+)$", text, re.M)
        if not verdicts:
            fault(f"{folder}/{level}_coverage.log: no verdict of the spare coverage check")
        elif verdicts[-1] != "PASS":
            fault(f"{folder}/{level}_coverage.log: the spare coverage check of {level} ends in FAIL")
        if not checked:
            fault(f"{folder}/{level}_coverage.log: no level and DEF of the check")
        elif checked.group(1) != level or checked.group(2) != def_path:
            fault(f"{folder}/{level}_coverage.log: the check is of {checked.group(1)} on {checked.group(2)}, "
                  f"not of {level} on {def_path}")
        if cells and ties:
            counted = int(cells.group(1)) + int(ties.group(1))
            counted_in_use = int(cells.group(2))
        else:
            fault(f"{folder}/{level}_coverage.log: no count of spare and tie cells")

    source = f"{folder}/{level}_spares.tsv, from {def_path}" + (f" sha256 {signed[:16]}" if signed else "")
    table = collection.copy(f"{folder}/{level}_spares.tsv", f"{level}/{level}_spares.tsv", made_by, source)
    if table is None:
        return None
    with open(table, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or tuple(rows[0]) != SPARE_COLUMNS:
        fault(f"{folder}/{level}_spares.tsv: the header is not {' '.join(SPARE_COLUMNS)}")
        return None
    clusters = set()
    for number, row in enumerate(rows[1:], 2):
        problem = None
        if len(row) != len(SPARE_COLUMNS):
            problem = f"{len(row)} fields"
        elif row[7] not in SPARE_STATES:
            problem = f"state {row[7]}"
        elif not all(re.fullmatch(r"-?\d+(?:\.\d+)?", value) for value in row[2:4]):
            problem = f"location {row[2]} {row[3]}"
        if problem:
            fault(f"{folder}/{level}_spares.tsv: unparsed line {number} ({problem})")
            return None
        clusters.add(row[5])
    cells = len(rows) - 1
    in_use = sum(1 for row in rows[1:] if row[7] == "in use")
    if counted is not None and cells != counted:
        fault(f"{folder}/{level}_spares.tsv: {cells} cells, and the check counted {counted}")
    if counted_in_use is not None and in_use != counted_in_use:
        fault(f"{folder}/{level}_spares.tsv: {in_use} cells in use, and the check counted {counted_in_use}")
    used = f", {in_use} in use" if in_use else ""
    return f"{level}: {cells} spare and tie cells in {len(clusters)} clusters{used}, mapped from {def_path}"


# register map

def register_map(collection, folder, report, source_state):
    """The top's register map, made from the interface specification and held to the RTL that the top's run read."""
    made_by = "make handoff-views"
    name = f"{TOP}_registers"
    log = collection.copy(f"{folder}/{name}.log", f"checks/{name}.log", made_by)
    made_from = None
    if log is not None:
        text = open(log, errors="replace").read()
        verdicts = re.findall(r"^REGISTER MAP (PASS|FAIL)\b", text, re.M)
        if not verdicts:
            fault(f"{folder}/{name}.log: no verdict of the register map")
        elif verdicts[-1] != "PASS":
            fault(f"{folder}/{name}.log: the register map ends in FAIL")
        sources = re.findall(r"^source (\S+) sha256 ([0-9a-f]{64})$", text, re.M)
        if [path for path, _ in sources] != [INTERFACE]:
            fault(f"{folder}/{name}.log: the register map was not made from {INTERFACE} alone")
        else:
            made_from = sources[0][1]
            if collection.need(INTERFACE) and digest(collection.source(INTERFACE)) != made_from:
                fault(f"{folder}/{name}.log: {INTERFACE} has changed since the register map was made from it")
        rtl = re.findall(r"^rtl (\S+) sha256 ([0-9a-f]{64})$", text, re.M)
        if not rtl:
            fault(f"{folder}/{name}.log: the register map was held to no RTL")
        for path, sha in rtl:
            signed = report["inputs"].get(path)
            if signed is None:
                fault(f"{folder}/{name}.log: the register map was held to {path}, which the sign-off run of {TOP} did not read")
            elif signed != sha:
                fault(f"{folder}/{name}.log: the register map was held to a {path} with sha256 {sha[:16]}, "
                      f"which the sign-off run of {TOP} did not read")

    source = f"{folder}/{name}.tsv, from {INTERFACE}" + (f" sha256 {made_from[:16]}" if made_from else "") + source_state
    table = collection.copy(f"{folder}/{name}.tsv", f"{TOP}/{name}.tsv", made_by, source)
    if table is None:
        return None
    with open(table, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or tuple(rows[0]) != REGISTER_COLUMNS:
        fault(f"{folder}/{name}.tsv: the header is not {' '.join(REGISTER_COLUMNS)}")
        return None
    registers, fields, identity = {}, 0, None
    for row in rows[1:]:
        problem = None
        if len(row) != len(REGISTER_COLUMNS):
            problem = f"{len(row)} fields"
        elif not re.fullmatch(r"0x[0-9A-F]{4}", row[0]) or int(row[0], 16) % 4:
            problem = f"offset {row[0]}"
        elif not re.fullmatch(r"[A-Z][A-Z0-9_]*(\.[a-z][a-z0-9_]*)?", row[1]):
            problem = f"name {row[1]}"
        elif not re.fullmatch(r"\d+(:\d+)?", row[2]) or max(int(bit) for bit in row[2].split(":")) > 31:
            problem = f"bits {row[2]}"
        elif row[3] not in REGISTER_ACCESS:
            problem = f"access {row[3]}"
        elif not re.fullmatch(r"-|0x[0-9A-F]{8}", row[5]):
            problem = f"reset {row[5]}"
        elif "." in row[1] and registers.get(row[1].split(".")[0]) != row[0]:
            problem = f"field of no register at {row[0]}"
        elif "." not in row[1] and (row[2] != "31:0" or row[1] in registers):
            problem = f"register {row[1]} of bits {row[2]}" if row[2] != "31:0" else f"second register {row[1]}"
        if problem:
            fault(f"{folder}/{name}.tsv: unparsed row {' '.join(row)[:80]} ({problem})")
            return None
        if "." in row[1]:
            fields += 1
        else:
            registers[row[1]] = row[0]
        if row[1] == "ID":
            identity = row[5]
    if identity in (None, "-"):
        fault(f"{folder}/{name}.tsv: no ID register with its value")
        return None
    return f"ID {identity}, {len(registers)} registers and {fields} fields, from {INTERFACE}"


# commit

def git(repository, *arguments):
    try:
        result = subprocess.run(["git", "-C", repository] + list(arguments), capture_output=True, text=True,
                                timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fault(f"git {' '.join(arguments)}: {error}")
        return None
    if result.returncode != 0:
        fault(f"git {' '.join(arguments)}: {result.stderr.strip()}")
        return None
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="the project's root, from which every input is read")
    parser.add_argument("--repository", default=".", help="the checkout whose commit is recorded")
    parser.add_argument("--release", default="1.0", help="the release that the set is handed off as")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--top-run", default=TOP,
                        help="the top's build folder, sign-off configuration and sign-off run, by name")
    parser.add_argument("--top-build", help="the top's build folder; default: build/ and the top's run")
    parser.add_argument("--partition-suffix", default="",
                        help="appended to a partition's name to give its sign-off run")
    parser.add_argument("--partition-builds", default="build", help="the folder of the partitions' builds")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--flat-log", default="build/flat.log")
    parser.add_argument("--flat-target", default="make flat-timing", help="what wrote the flat run")
    parser.add_argument("--views", default="build/handoff_views")
    parser.add_argument("--view-checks", default="build/handoff_checks/checks")
    parser.add_argument("--spares", help="the folder of each level's spare-cell map, from a release with spares")
    parser.add_argument("--registers", help="the folder of the top's register map, from a release that has one")
    parser.add_argument("--budgets", action="append",
                        help="a partition budget file to hand off, once for each; default: " + BUDGETS)
    parser.add_argument("--partition-views-target",
                        help="what wrote a partition's views, with {level} for its name; default: by the run's name")
    parser.add_argument("--staging", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="make handoff")
    parser.add_argument("--no-picture", action="store_true")
    args = parser.parse_args()

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    if os.path.isdir(args.staging):
        shutil.rmtree(args.staging)
    os.makedirs(args.staging)
    collection = Collection(args.root, args.staging)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # commit of the checkout
    describe = git(args.repository, "describe", "--always", "--tags", "--dirty")
    revision = git(args.repository, "rev-parse", "HEAD")
    changes = git(args.repository, "status", "--porcelain", "--untracked-files=no")
    modified = len(changes.splitlines()) if changes is not None else None

    # sign-off runs, and the builds that they judged
    names = {level: args.top_run if level == TOP else level + args.partition_suffix for level in LEVELS}
    run_dirs = {level: f"{args.signoff}/{names[level]}" for level in LEVELS}
    builds = {level: f"{args.partition_builds}/{level}" for level in PARTITIONS}
    builds[TOP] = args.top_build or f"build/{args.top_run}"
    # a patched top's run, and each run of the 1.25 GHz grade, reads the bench from a patched copy
    bench = BENCH + (f"{builds[TOP]}/src/tb/", "build/acl_classifier_eco1/src/tb/", "build/acl_classifier_eco4/src/tb/",
                     "build/acl_classifier_eco5/src/tb/")
    reports = {level: read_report(collection, level, run_dirs[level]) for level in LEVELS}
    runs = {}
    notes = []
    for level, report in reports.items():
        if report is None:
            continue
        runs[level] = run_name(report)
        unchanged = check_inputs(collection, level, report, notes, bench)
        print(f"{level}: {report['verdict']}, {unchanged} of {len(report['inputs'])} inputs of the run unchanged")
    if any(report is None for report in reports.values()):
        fault("without every sign-off report nothing is handed off")
    summary = []
    ir_results = {}
    for level in LEVELS:
        report = reports[level]
        if report is None:
            continue
        signed = f"signoff run {names[level]}"
        start = report.get("start")
        run_dir = run_dirs[level]
        build = builds[level]
        results = f"{build}/results/asap7/{level}/base"

        # layout, abstract and timing models
        for path, destination, made_by in (
                (f"{build}/final/{level}.gds", f"{level}/{level}.gds", f"make route-{names[level]}"),
                (f"{build}/final/{level}.def", f"{level}/{level}.def", f"make route-{names[level]}"),
                (f"{run_dir}/layout/final.v", f"{level}/{level}.v", signed),
                (f"{run_dir}/layout/final.pg.v", f"{level}/{level}.pg.v", signed)):
            collection.copy(path, destination, made_by)
        not_after(collection, f"{build}/final/{level}.gds", start, level)
        not_after(collection, f"{results}/6_final.odb", start, level)
        # a partition's views are judged by the top's run, which reads them
        if level in PARTITIONS:
            top_start = reports[TOP].get("start") if reports.get(TOP) else None
            for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in LIBRARY_CORNERS]:
                made_by = f"make views-{level}" if names[level] == level else f"make route-{names[level]}"
                if args.partition_views_target:
                    made_by = args.partition_views_target.format(level=level)
                collection.copy(f"{build}/views/{name}", f"{level}/{name}", made_by)
                not_after(collection, f"{build}/views/{name}", top_start, TOP)
        handoff_views(collection, level, args.views, args.view_checks, build, report)

        # parasitics at each extraction corner
        for corner in SPEF_CORNERS:
            collection.copy(f"{run_dir}/parasitics/{corner}.spef",
                            f"{level}/spef/{level}.{corner}.spef", signed)

        # timing, drop and power
        lines = timing(collection, level, report, run_dir, signed)
        if level == TOP:
            lines += [""] + flat_timing(collection, args.flat, args.flat_log, run_dirs, args.flat_target)
        collection.write(f"{level}/timing/{level}.timing.txt", "\n".join(lines) + "\n", "make handoff",
                         f"{run_dir}/timing, {args.flat}")
        # a ground net's drop is given as a share of the level's supply
        vdd = collection.source(f"{run_dir}/ir/VDD.log")
        supply = read_ir_log(vdd).get("supply", float("nan")) if os.path.isfile(vdd) else float("nan")
        for net in SUPPLIES[level]:
            result = ir_net(collection, level, net, run_dir, supply, signed, report)
            if result:
                ir_results[(level, net)] = result
                summary.append(f"{level} {net}: worst drop {result['worst'][0] * 1000:.2f} mV "
                               f"({result['percent']:.2f}%) at ({result['worst'][4]:.1f}, {result['worst'][5]:.1f}) um")
        figures = power(collection, level, report, run_dir, signed)
        if "power_mw" in figures:
            value = figures["power_mw"]
            value = value.get("value") if isinstance(value, dict) else value
            summary.append(f"{level}: power {value:.2f} mW")
        collection.copy(report["path"], f"{level}/signoff/report.json", signed)

        # spare cells, from a release that has them
        if args.spares:
            mapped = spare_map(collection, level, f"{args.spares}/{level}", f"{build}/final/{level}.def", report)
            if mapped:
                summary.append(mapped)

    # picture of the top's drop
    if not args.no_picture and reports.get(TOP):
        lefs = [f"{builds[level]}/views/{level}.lef" for level in PARTITIONS] + [f"views/{SENSOR}.lef"]
        lefs += sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/fakeram*.lef")))
        for net in SUPPLIES[TOP]:
            if (TOP, net) in ir_results:
                drop_picture(collection, ir_results[(TOP, net)], f"{builds[TOP]}/final/{TOP}.def", lefs)

    # register map of the top, from a release that has one
    registers = None
    if args.registers and reports.get(TOP):
        state = git(args.repository, "status", "--porcelain", "--", INTERFACE)
        origin = f" at {revision[:12] if revision else '?'}"
        if state:
            origin += f", changed in the work tree ({state.split()[0]})"
        registers = register_map(collection, args.registers, reports[TOP], origin)
        if registers:
            summary.append(f"{TOP}: register map, {registers}")

    # read-backs of the views
    view_checks(collection, args.views, args.view_checks)

    # sensor views and the budgets
    committed = [(f"views/{name}", f"{SENSOR}/{name}") for name in SENSOR_FILES]
    committed += [(path, os.path.basename(path)) for path in args.budgets or [BUDGETS]]
    for path, destination in committed:
        state = git(args.repository, "status", "--porcelain", "--", path)
        made_by = f"repository at {revision[:12] if revision else '?'}"
        if state:
            made_by += f", changed in the work tree ({state.split()[0]})"
        collection.copy(path, destination, made_by)

    # manifest
    header = [
        f"release\t{args.release}, with the top of {builds[TOP]} and the partitions of {args.partition_builds}",
        f"commit\t{describe}",
        f"revision\t{revision}",
        f"tree\t{'unknown' if modified is None else 'dirty, %d tracked files changed' % modified if modified else 'clean'}",
        f"collected\t{utc(datetime.datetime.now().timestamp())} by {args.target}",
    ]
    for level in LEVELS:
        if level in runs:
            header.append(f"signoff run {names[level]}\t{runs[level]}")
    flat_summary = collection.source(f"{args.flat}/summary.txt")
    if os.path.isfile(flat_summary):
        header.append(f"{args.flat_target}\t{args.flat}/summary.txt written {utc(os.path.getmtime(flat_summary))}")
    if registers:
        header.append(f"register map\t{TOP}/{TOP}_registers.tsv, {registers}")
    header += [f"note\t{note}" for note in notes]
    rows = ["\t".join(("path", "sha256", "bytes", "made by", "source"))]
    for destination, sha, size, made_by, source in sorted(collection.rows):
        rows.append("\t".join((destination, sha, str(size), made_by, source)))
    with open(os.path.join(args.staging, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(header) + "\n\n" + "\n".join(rows) + "\n")

    print("\n".join(summary))
    if faults:
        print(f"HANDOFF FAIL: {len(faults)} faults; the files are left in {args.staging}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    os.rename(args.staging, args.out)
    print(f"HANDOFF PASS: release {args.release}, {len(collection.rows)} files in {args.out}, listed in MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
