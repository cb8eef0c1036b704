#!/usr/bin/env python3
"""Plan of the release 1.4 metal-only change: the patch table applied to the
routed 1.3 netlist, the nets it touches, and each ECO wire's estimate.

The patch table names, for each pin that changes, the net it moves to. A
name starting eco4_ is a new net. Only spare cells may drive a new net, and
every spare that the table uses must still be an available spare of 1.3:
its inputs on its cluster's tie nets and its outputs open.
"""

import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402
import targets  # noqa: E402

CELL_LEFS = os.path.join(spare_plan.FLOW_HOME, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SPARE = re.compile(r"spare_(\d+)_\w+$")
INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\w+) +\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class PlanError(Exception):
    pass


def read_patch(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "pin", "net"]:
            raise PlanError("%s: header must start instance, pin, net" % path)
        for number, line in enumerate(table, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not all(fields[:3]):
                raise PlanError("%s:%d: unparsed row: %s" % (path, number, line.rstrip()))
            rows.append({"instance": fields[0], "pin": fields[1], "net": fields[2],
                         "function": fields[3] if len(fields) > 3 else ""})
    if not rows:
        raise PlanError("%s has no rows" % path)
    return rows


def read_netlist(path):
    text = open(path).read()
    instances = collections.OrderedDict()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = {"master": master, "pins": dict(PIN.findall(body)),
                                        "span": match.span(), "raw": name}
    if not instances:
        raise PlanError("no instances in %s" % path)
    return text, instances


def net_pins(instances):
    pins = collections.defaultdict(set)
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if net:
                pins[net].add((name, pin))
    return pins


def apply_patch(rows, instances):
    before = net_pins(instances)
    used = collections.defaultdict(set)
    seen = set()
    for row in rows:
        name, pin, net = row["instance"], row["pin"], row["net"]
        if (name, pin) in seen:
            raise PlanError("%s/%s is in the patch twice" % (name, pin))
        seen.add((name, pin))
        instance = instances.get(name)
        if instance is None:
            raise PlanError("no instance %s in the routed netlist" % name)
        spare = SPARE.match(name)
        if pin in OUTPUTS and not spare:
            raise PlanError("%s/%s: only spare outputs may be connected" % (name, pin))
        if not net.startswith("eco4_") and net not in before:
            raise PlanError("%s/%s: net %s is not in the routed netlist" % (name, pin, net))
        if spare:
            used[name].add(pin)
        row["old_net"] = instance["pins"].get(pin, "")
        instance["pins"][pin] = net

    # every used spare was free in 1.3
    for name in used:
        cluster = SPARE.match(name).group(1)
        ties = {"spare_%s_high" % cluster, "spare_%s_low" % cluster}
        for row in rows:
            if row["instance"] != name:
                continue
            old = row["old_net"]
            if row["pin"] in OUTPUTS and old:
                raise PlanError("%s/%s already drives %s" % (name, row["pin"], old))
            if row["pin"] not in OUTPUTS and old not in ties:
                raise PlanError("%s/%s was on %s, not on a tie of its cluster" % (name, row["pin"], old))

    after = net_pins(instances)
    for net in sorted(n for n in after if n.startswith("eco4_")):
        drivers = [p for p in after[net] if p[1] in OUTPUTS]
        if len(drivers) != 1 or len(after[net]) < 2:
            raise PlanError("new net %s has %d drivers and %d pins" % (net, len(drivers), len(after[net])))
    for name, instance in instances.items():
        if not SPARE.match(name) or name not in used:
            continue
        floating = [pin for pin, net in instance["pins"].items() if not net]
        if floating:
            raise PlanError("%s has open inputs %s" % (name, floating))
    changed = sorted(net for net in set(before) | set(after) if before.get(net, set()) != after.get(net, set()))
    return before, after, changed, used


def write_netlist(text, instances, rows, path):
    """The routed netlist with the patch, for the equivalence check ahead of the layout edit."""
    touched = {row["instance"] for row in rows}
    pieces = []
    last = 0
    for name in sorted(touched, key=lambda n: instances[n]["span"][0]):
        instance = instances[name]
        start, end = instance["span"]
        pins = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in instance["pins"].items())
        pieces.append(text[last:start])
        pieces.append(" %s %s (%s);\n" % (instance["master"], instance["raw"], pins))
        last = end
    pieces.append(text[last:])
    patched = "".join(pieces)
    wires = sorted({row["net"] for row in rows if row["net"].startswith("eco4_")})
    declarations = "".join(" wire %s;\n" % net for net in wires)
    match = re.search(r"^ wire ", patched, re.M)
    if not match:
        raise PlanError("no wire declarations in the routed netlist")
    patched = patched[:match.start()] + declarations + patched[match.start():]
    open(path, "w").write(patched)


def read_positions(def_path, names, sizes):
    """Centres of the named components, in um."""
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    found = {}
    with open(def_path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1) in wanted:
                    if match.group(2) not in sizes:
                        raise PlanError("no LEF size of %s" % match.group(2))
                    width, height = sizes[match.group(2)][:2]
                    found[wanted[match.group(1)]] = (int(match.group(3)) / 1000.0 + width / 2,
                                                     int(match.group(4)) / 1000.0 + height / 2)
    missing = sorted(set(names) - set(found))
    if missing:
        raise PlanError("no placement in %s for %s" % (def_path, ", ".join(missing[:5])))
    return found


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def tree_length(points):
    """Rectilinear spanning tree over the points, a bound on the routed length."""
    points = list(points)
    if len(points) < 2:
        return 0.0
    joined = [points[0]]
    rest = points[1:]
    length = 0.0
    while rest:
        distance, index = min((min(manhattan(p, q) for q in joined), i) for i, p in enumerate(rest))
        length += distance
        joined.append(rest.pop(index))
    return length


class Timing:
    """Elmore delay of a driver and its wire at SS, with the table lookup of the spare plan."""

    def __init__(self, budget_ps, slew_ps):
        self.resistance, self.capacitance = spare_plan.wire_rc()
        self.library = {}
        for threshold in ("RVT", "LVT"):
            self.library.update(spare_plan.liberty_cells("asap7sc7p5t_*_%s_SS_nldm_2*.lib*" % threshold))
        self.budget = budget_ps
        self.slew = slew_ps
        self.x1_load = self.pin_cap("NAND2x1_ASAP7_75t_R", "A")

    def pin_cap(self, master, pin):
        body = self.library.get(master)
        if body is None:
            raise PlanError("no SS Liberty for %s" % master)
        match = re.search(r"pin \(%s\) \{[^}]*?capacitance : ([\d.]+)" % pin, body, re.S)
        if not match:
            raise PlanError("no capacitance of %s/%s" % (master, pin))
        return float(match.group(1))

    def delay(self, master, pin, length, load):
        body = self.library[master]
        arcs = []
        for chunk in re.split(r"\n    pin \(", body)[1:]:
            if chunk.startswith(pin + ")"):
                arcs = spare_plan.tables(chunk, "cell_rise") + spare_plan.tables(chunk, "cell_fall")
        if not arcs:
            raise PlanError("no delay tables for %s/%s" % (master, pin))
        wire = self.capacitance * length
        gate = max(spare_plan.lookup(arc, self.slew, wire + load) for arc in arcs)
        return gate + self.resistance * length * (wire / 2 + load)

    def reach(self, master, pin):
        steps = 0
        while self.delay(master, pin, (steps + 1) / 10.0, self.x1_load) <= self.budget:
            steps += 1
        return steps / 10.0


def insert_chains(rows, instances, before, report, out):
    """The chain report with each spare register placed between the flops it was stitched between."""
    lines = open(report).read().splitlines()
    for row in rows:
        name = row["instance"]
        if not SPARE.match(name) or row["pin"] != "SI":
            continue
        previous = [inst for inst, pin in before.get(row["net"], set()) if pin == "QN"]
        output = instances[name]["pins"].get("QN")
        following = [r["instance"] for r in rows if r["pin"] == "SI" and r["net"] == output]
        if len(previous) != 1 or len(following) != 1:
            raise PlanError("%s: SI must follow one register's QN and its QN feed one SI" % name)
        escape = lambda text: text.replace("[", "\\[").replace("]", "\\]")
        after = "  " + escape(previous[0])
        ahead = "  " + escape(following[0])
        index = next((i for i, line in enumerate(lines) if line == after), None)
        if index is None or index + 1 >= len(lines) or lines[index + 1] != ahead:
            raise PlanError("%s and %s are not neighbours in %s" % (previous[0], following[0], report))
        header = max(i for i in range(index + 1) if lines[i].startswith("chain "))
        fields = lines[header].split()
        fields[-1] = str(int(fields[-1]) + 1)
        lines[header] = " ".join(fields)
        lines.insert(index + 1, "  " + escape(name))
    open(out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch table (instance, pin, net, function)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the start")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start")
    parser.add_argument("--budget-ps", type=float, required=True)
    parser.add_argument("--slew-ps", type=float, required=True)
    parser.add_argument("--radius", type=float, required=True, help="the level's reach R in um")
    parser.add_argument("--patched", required=True, help="patched netlist to write")
    parser.add_argument("--nets", required=True, help="nets whose pins change and that are routed, one a line")
    parser.add_argument("--reroute", required=True,
                        help="the new nets and those that lose a pin, routed anew; the others keep their wires")
    parser.add_argument("--json", required=True)
    parser.add_argument("--stages", required=True, help="each ECO wire's driver and new loads, for the timing report")
    parser.add_argument("--chains", required=True, help="chain report of the start")
    parser.add_argument("--chains-out", required=True, help="chain report with the patch's registers")
    args = parser.parse_args()

    try:
        rows = read_patch(args.patch)
        text, instances = read_netlist(args.netlist)
        before, after, changed, used = apply_patch(rows, instances)
        write_netlist(text, instances, rows, args.patched)
        insert_chains(rows, instances, before, args.chains, args.chains_out)

        names = {name for net in changed for name, _ in after.get(net, set()) | before.get(net, set())}
        sizes = targets.read_lefs(glob.glob(CELL_LEFS))[0]
        positions = read_positions(args.def_path, names, sizes)
        timing = Timing(args.budget_ps, args.slew_ps)
        wires = []
        for net in changed:
            old, new = before.get(net, set()), after.get(net, set())
            gained = sorted(new - old)
            drivers = [p for p in new if p[1] in OUTPUTS]
            if not gained or not drivers:
                kind = "loses pins" if len(new) > 1 else "left open"
                wires.append({"net": net, "kind": kind, "lost": sorted("/".join(p) for p in old - new)})
                continue
            driver = drivers[0]
            master = instances[driver[0]]["master"]
            if net.startswith("eco4_"):
                length = tree_length(positions[name] for name, _ in new)
            else:
                kept = [positions[name] for name, _ in old & new]
                length = tree_length([min(kept, key=lambda p: manhattan(p, positions[gained[0][0]]))] +
                                     [positions[name] for name, _ in gained]) if kept else 0.0
            load = sum(timing.pin_cap(instances[name]["master"], pin) for name, pin in new if pin not in OUTPUTS)
            added = sum(timing.pin_cap(instances[name]["master"], pin) for name, pin in gained if pin not in OUTPUTS)
            added += timing.capacitance * length
            output = driver[1]
            wire = {"net": net, "kind": "new" if net.startswith("eco4_") else "gains pins",
                    "driver": "%s/%s" % driver, "master": master,
                    "gained": ["%s/%s" % p for p in gained], "lost": sorted("/".join(p) for p in old - new),
                    "length_um": round(length, 1), "load_ff": round(load, 3), "added_ff": round(added, 3)}
            # a tie holds a constant, so neither delay nor reach applies
            if master.startswith("TIE"):
                wire["kind"] = "tie"
            else:
                wire["delay_ps"] = round(timing.delay(master, output, length, load), 1)
                # A register's clock-to-output delay alone can fill the budget,
                # so its wires are held to the level's R instead.
                sequential = spare_plan.SEQUENTIAL.match(master)
                wire["reach_um"] = args.radius if sequential else timing.reach(master, output)
            wires.append(wire)
        for wire in wires:
            if "reach_um" in wire and wire["length_um"] > wire["reach_um"]:
                raise PlanError("%s: %.1f um beyond the reach %.0f um of %s; it needs a spare buffer"
                                % (wire["net"], wire["length_um"], wire["reach_um"], wire["master"]))
    except PlanError as error:
        print("PLAN FAIL: %s" % error)
        return 1

    # a net left with its driver alone loses its wires and is not routed
    routed = [net for net in changed if len(after.get(net, set())) > 1]
    with open(args.stages, "w") as listing:
        for wire in wires:
            for load in wire.get("gained", []) if "reach_um" in wire else []:
                listing.write("%s\t%s\t%s\n" % (wire["net"], wire["driver"], load))
    with open(args.nets, "w") as listing:
        listing.write("".join(net + "\n" for net in routed))
    anew = [net for net in changed if net.startswith("eco4_") or before.get(net, set()) - after.get(net, set())]
    with open(args.reroute, "w") as listing:
        listing.write("".join(net + "\n" for net in anew))
    summary = {"rows": rows, "spares": {name: sorted(pins) for name, pins in sorted(used.items())},
               "clusters": sorted({SPARE.match(name).group(1) for name in used}), "nets": changed, "wires": wires,
               "budget_ps": args.budget_ps, "slew_ps": args.slew_ps, "radius_um": args.radius}
    json.dump(summary, open(args.json, "w"), indent=1)
    for wire in wires:
        if "reach_um" in wire:
            print("%-24s %-10s %-22s %6.1f um  R %5.1f um  %6.1f ps" % (wire["net"], wire["kind"], wire["master"],
                  wire["length_um"], wire["reach_um"], wire["delay_ps"]))
        else:
            print("%-24s %s" % (wire["net"], wire["kind"]))
    print("PLAN PASS: %d spares in clusters %s, %d nets change" % (len(used), " ".join(summary["clusters"]), len(changed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
