#!/usr/bin/env python3
"""Flat timing across the levels, with a verdict."""
import argparse
import glob
import json
import os
import re
import subprocess
import sys

faults = []


def fault(message):
    faults.append(message)
    print(f"FAULT {message}")


def need(path):
    if not os.path.isfile(path):
        fault(f"missing file {path}")
        return False
    return True


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def tcl_dict(pairs):
    return "{" + " ".join("{%s} {%s}" % (key, value) for key, value in pairs) + "}"


def libraries(config, corner):
    found = []
    for pattern in config["libraries"][corner]:
        matches = sorted(glob.glob(os.path.expandvars(pattern)))
        if not matches:
            fault(f"no library matches {pattern}")
        found += matches
    return found


def run_session(tool, script, session, log):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(tool + [script], stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, FLAT_SESSION=session), timeout=3600)
        except subprocess.TimeoutExpired:
            fault(f"{log}: timed out")
            return []
    lines = open(log, errors="replace").read().splitlines()
    if result.returncode != 0:
        fault(f"{log}: exit {result.returncode}")
    for line in lines:
        if re.search(r"\[ERROR|^Error|^ERROR", line):
            fault(f"{log}: {line.strip()}")
        elif re.search(r"\[WARNING", line) and re.search(r"not found|unknown|no .* match|cannot find", line, re.I):
            fault(f"{log}: {line.strip()}")
    if "FLAT done" not in lines:
        fault(f"{log}: the session did not finish")
    return [line for line in lines if line.startswith("FLAT ")]


def count_nets(path):
    with open(path, errors="replace") as stream:
        return sum(1 for line in stream if line.startswith("*D_NET"))


def timing(config, args, tool):
    top = config["top"]
    partitions = list(config["instances"])
    presets = config.get("presets", {})
    skipped = set(config.get("leave_out_parasitics", []))
    results = {}
    present = [need(config["netlists"][level]) for level in [top] + partitions]
    if not all(present):
        return results
    with open(config["netlists"][top], errors="replace") as stream:
        text = stream.read()
    for level in partitions:
        if re.search(r"^\s*module\s+%s\b" % re.escape(level), text, re.M):
            fault(f"the top's netlist defines its own {level}, so its instances need not be the routed one")

    for mode, sdc in config["modes"].items():
        need(sdc)
        for corner, checks in config["corners"].items():
            name = f"{mode}.{corner}"
            out = os.path.join(args.out, name)
            os.makedirs(out, exist_ok=True)
            parasitics = []
            for level in [top] + partitions:
                path = config["parasitics"][level].replace("CORNER", corner)
                if need(path) and level not in skipped:
                    parasitics.append((level, path))
            session = os.path.join(out, "session.tcl")
            with open(session, "w") as stream:
                stream.write(f"set top {top}\n")
                stream.write(f"set partitions {tcl_list(partitions)}\n")
                stream.write(f"set netlists {tcl_dict(config['netlists'].items())}\n")
                stream.write("set instances {%s}\n" % " ".join(
                    "{%s} %s" % (level, tcl_list(config["instances"][level])) for level in partitions))
                stream.write("set parasitics {%s}\n" % " ".join(f"{{{level}}} {{{path}}}" for level, path in parasitics))
                stream.write(f"set libraries {tcl_list(libraries(config, corner))}\n")
                stream.write(f"set sdc {{{sdc}}}\n")
                stream.write(f"set presets {tcl_dict(presets.items())}\n")
                stream.write(f"set checks {tcl_list(checks)}\n")
                stream.write(f"set watch {tcl_list(config['watch'])}\n")
                if "crossings" in config:
                    stream.write("set crossings {%s}\n" % " ".join(tcl_list(pair) for pair in config["crossings"]))
                stream.write(f"set out {{{out}}}\n")
            lines = run_session(tool, args.script, session, os.path.join(out, "session.log"))
            results[name] = read_session(config, name, out, lines, checks, parasitics)
    return results


def read_session(config, name, out, lines, checks, parasitics):
    result = {"slack": {}, "watched": {}, "edges": [], "crossings": [], "links": {}, "loaded_unannotated": []}
    for line in lines:
        fields = line.split()
        if fields[1] == "link" and len(fields) == 4:
            result["links"][fields[2]] = fields[3]
        elif fields[1] == "spef" and len(fields) == 4:
            pass
        elif fields[1] == "unannotated" and len(fields) == 4 and fields[3].isdigit():
            if int(fields[3]):
                result["loaded_unannotated"].append(fields[2])
        elif fields[1] == "slack" and len(fields) == 5:
            result["slack"][fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[1] == "watched" and len(fields) in (4, 5):
            result["watched"][fields[2]] = None if fields[3] == "none" else (float(fields[3]), fields[4])
        elif fields[1] == "edge" and len(fields) == 6:
            result["edges"].append((fields[2], fields[3], fields[4], fields[5]))
        elif fields[1] == "crossing" and len(fields) == 6:
            result["crossings"].append((fields[2], fields[3], fields[4], fields[5]))
        elif fields[1] == "done" and len(fields) == 2:
            pass
        else:
            fault(f"{name}: unread line: {line}")

    for level, instances in config["instances"].items():
        for instance in instances:
            linked = result["links"].get(instance)
            if linked != level:
                fault(f"{name}: {instance} is linked to {linked}, not to the routed {level}")
    for pin in result["loaded_unannotated"]:
        fault(f"{name}: {pin} drives loads and has no parasitics")
    annotation = os.path.join(out, "annotation.txt")
    if need(annotation):
        text = open(annotation).read()
        if not re.search(r"Found \d+ unannotated drivers", text) or \
                not re.search(r"Found 0 partially unannotated drivers", text):
            fault(f"{name}: annotation report unreadable or partial: {annotation}")
    result["annotated"] = [(level if level == config["top"] else ", ".join(config["instances"][level]),
                            path, count_nets(path)) for level, path in parasitics]
    unconstrained = os.path.join(out, "unconstrained.txt")
    if need(unconstrained):
        for line in open(unconstrained).read().splitlines():
            match = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line)
            if match:
                fault(f"{name}: {match.group(1)} unconstrained endpoints")
            elif line.startswith("  "):
                print(f"  unconstrained: {line.strip()}")
            elif line.startswith("[WARNING"):
                fault(f"{name}: {line.strip()}")
            elif line.strip():
                fault(f"{name}: unread line in {unconstrained}: {line.strip()}")
    for check in checks:
        if check not in result["slack"]:
            fault(f"{name}: no {check} slack")
        elif result["slack"][check][0] < 0:
            fault(f"{name}: {check} slack {result['slack'][check][0]:.1f} ps")
        for launch, capture in config.get("crossings", []):
            if not any(c[:3] == (launch, capture, check) for c in result["crossings"]):
                fault(f"{name}: no {check} result from {launch} to {capture}")
        if check not in result["watched"]:
            fault(f"{name}: no {check} path to the watched pins")
        elif result["watched"][check] is None:
            fault(f"{name}: no {check} path ends at the watched pins {config['watch']}")
        need(os.path.join(out, f"{check}.end.txt"))
    return result


def read_budgets(path):
    shares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+partition_budget_(\w+)\s+([0-9.]+)", line)
            if not match:
                fault(f"{path}:{number}: unread line: {line}")
                continue
            shares[match.group(1)] = float(match.group(2))
    return shares


def read_plan_table(path, section):
    """Fractions of the budget table under the named section of the plan."""
    text = open(path).read()
    heading = re.search(re.escape(section) + r"\n([-~])\1{%d}\n" % (len(section) - 1), text)
    if not heading:
        fault(f"{path}: no section {section}")
        return {}
    body = text[heading.start():]
    rows = re.findall(r"\* - (.+?)\n\s+- (\d+)%\n", body)
    table = {}
    for label, percent in rows[:3]:
        label = label.lower()
        key = "driving" if "driving" in label else "wire" if "wire" in label else "receiving" if "receiving" in label else None
        if key is None:
            fault(f"{path}: unread budget row {label}")
            continue
        table[key] = int(percent) / 100
    if set(table) != {"driving", "wire", "receiving"}:
        fault(f"{path}: the budget table lacks a share: {sorted(table)}")
    return table


def budgets(config, args, tool):
    spec = config["budgets"]
    files = spec["file"] if isinstance(spec["file"], list) else [spec["file"]]
    shares = {}
    for path in files:
        need(path)
        shares.update(read_budgets(path))
    need(spec["plan"])
    table = read_plan_table(spec["plan"], spec["section"])
    for key, value in table.items():
        if abs(shares.get(key, -1) - value) > 1e-9:
            fault(f"budget share {key}: {shares.get(key)} in {spec['file']}, {value} in the plan")
    if "min_ps" not in shares:
        fault(f"{spec['file']}: no least delay outside a port")
    lines = []
    for level, modes in spec["partitions"].items():
        for mode, sdc in modes.items():
            name = f"budgets.{level}.{mode}"
            out = os.path.join(args.out, name)
            os.makedirs(out, exist_ok=True)
            session = os.path.join(out, "session.tcl")
            need(sdc)
            netlist = config["netlists"][level]
            with open(session, "w") as stream:
                stream.write(f"set level {level}\nset netlist {{{netlist}}}\nset sdc {{{sdc}}}\n")
                stream.write(f"set libraries {tcl_list(libraries(config, spec['corner']))}\n")
                stream.write(f"set out {{{out}}}\n")
            run_session(tool, args.budget_script, session, os.path.join(out, "session.log"))
            constraints = os.path.join(out, "constraints.sdc")
            if need(constraints):
                lines.append(compare_ports(level, mode, constraints, shares, spec.get("test_ports", [])))
    return lines


def compare_ports(level, mode, constraints, shares, test_ports):
    period = None
    delays = {}
    for line in open(constraints):
        match = re.match(r"create_clock -name \S+ -period ([0-9.]+)", line)
        if match:
            period = float(match.group(1))
        match = re.match(r"set_(input|output)_delay ([0-9.]+) .*-(min|max) .*\[get_ports \{(.+?)\}\]$", line.strip())
        if match:
            direction, value, bound, port = match.groups()
            delays.setdefault((direction, bound), {})[port] = float(value)
    if period is None:
        fault(f"{constraints}: no clock period")
        return f"{level} {mode}: unread"
    expected = {
        ("input", "max"): (shares.get("driving", 0) + shares.get("wire", 0)) * period,
        ("output", "max"): (shares.get("wire", 0) + shares.get("receiving", 0)) * period,
        ("input", "min"): shares.get("min_input_ps", shares.get("min_ps", 0)),
        ("output", "min"): shares.get("min_ps", 0),
    }
    counted = 0
    for key, value in expected.items():
        ports = delays.get(key, {})
        if not ports:
            fault(f"{level} {mode}: no {key[0]} delay -{key[1]} in the constraints")
        for port, delay in ports.items():
            if port.split("[")[0] in test_ports and key[1] == "max":
                continue
            counted += 1
            if abs(delay - value) > 0.5:
                fault(f"{level} {mode}: {key[0]} {port} -{key[1]} {delay:.1f} ps, budget {value:.1f} ps")
    return (f"{level} {mode}: period {period:.0f} ps, {counted} port delays against "
            f"{expected[('input', 'max')]:.0f} ps in and {expected[('output', 'max')]:.0f} ps out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--case", help="settings that replace the configuration's, for a test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True, help="the timer's command line, to which the script is added")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--budget-script", default="scripts/flat_budgets.tcl")
    args = parser.parse_args()
    config = json.load(open(args.config))
    if args.case:
        config.update(json.load(open(args.case)))
    tool = args.tool.split()
    os.makedirs(args.out, exist_ok=True)

    results = timing(config, args, tool)
    budget_lines = budgets(config, args, tool) if "budgets" in config else []

    summary = []
    for name, result in results.items():
        for level, spef, nets in result.get("annotated", []):
            summary.append(f"{name}: {nets} nets with parasitics at {level}, from {spef}")
        for check, (worst, total) in sorted(result["slack"].items()):
            watched = result["watched"].get(check)
            at = f"{watched[0]:.1f} ps at {watched[1]}" if watched else "none"
            summary.append(f"{name}: {check} worst {worst:.1f} ps, total {total:.1f} ps; watched pins {at}")
        for launch, capture, check, slack in result["crossings"]:
            summary.append(f"{name}: crossing {launch} to {capture} {check} {slack}")
        for instance, side, check, slack in result["edges"]:
            summary.append(f"{name}: {instance} {side} {check} {slack}")
    summary += budget_lines
    for name in results:
        for check in config["corners"][name.split(".")[1]]:
            paths = os.path.join(args.out, name, f"{check}.end.txt")
            if os.path.isfile(paths):
                summary.append(f"--- {name} {check}: worst five endpoints")
                summary += [line for line in open(paths).read().splitlines() if line.strip()][:12]
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary + faults) + "\n")
    print("\n".join(summary))
    if faults:
        print(f"FLAT TIMING FAIL: {len(faults)} faults")
        return 1
    print(f"FLAT TIMING PASS: {len(results)} sessions, every slack positive, budgets as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
