#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists and a routed one.

Registers pair by name between the released and the patched synthesis.
Every net is given a structural signature that reaches back through
combinational cells to registers, macros and ports, with buffers taken as
wires. A register whose inputs change signature is patched: its new fan-in
cone is copied from the patched netlist, up to the first nets that the
released netlist already has and whose driver still stands in the routed
database. The old cone is swept in the database once the register inputs
are moved. The plan is written as Tcl lists for the layout step, and as a
summary with the counts that bound the ECO.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

STD_CELL = re.compile(r"_ASAP7_75t_[RLS]$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SIZE = re.compile(r"x(p?\d+)f?_ASAP7_75t_[RLS]+$")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ITEM = re.compile(r"\\\S+\s|[^,\s{}]+")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.ports(words[0], words[1])
            elif words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        # escaped names may hold ';', so split outside them
        start = 0
        i = 0
        while i < len(body):
            c = body[i]
            if c == "\\":
                while i < len(body) and not body[i].isspace():
                    i += 1
                continue
            if c == ";":
                yield body[start:i].strip()
                start = i + 1
            i += 1

    def ports(self, direction, declaration):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
        names = (match.group(3) if match else declaration).replace("\n", " ").split(",")
        for name in (n.strip() for n in names):
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            target = self.inputs if direction == "input" else self.outputs
            for bit in bits:
                target.add(bit)
                if direction == "input":
                    self.driver[bit] = ("port", bit)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"unread statement: {statement[:80]}")
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                items = ITEM.findall(net)
                for i, item in enumerate(items):
                    connections[f"{pin}[{len(items) - 1 - i}]"] = item.strip().lstrip("\\")
                continue
            net = net.strip().lstrip("\\")
            if net:
                connections[pin] = net
        self.cells[name] = (cell, connections)
        std = STD_CELL.search(cell)
        for pin, net in connections.items():
            if std and pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        if not std:
            # macro pins: whichever of them drives a net is found by elimination
            for pin, net in connections.items():
                self.driver.setdefault(net, ("macro?", name, pin))

    def is_leaf(self, name):
        cell = self.cells[name][0]
        return not STD_CELL.search(cell) or bool(SEQUENTIAL.match(cell))


class Simulation:
    """Bit-parallel random simulation of a netlist's combinational logic.

    Registers, macros and ports are leaves, each given the same random
    values in every netlist, so that two netlists can be compared net by net.
    """

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, key):
        digest = hashlib.sha256(repr(key).encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def root(self, net):
        """The net behind any chain of buffers."""
        while True:
            driver = self.netlist.driver.get(net)
            if not driver or driver[0] in ("port", "macro?") or self.netlist.is_leaf(driver[0]):
                return net
            cell, pins = self.netlist.cells[driver[0]]
            if not BUFFER.match(cell) or "A" not in pins:
                return net
            net = pins["A"]

    def of_net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                raise SystemExit(f"net {top} has no driver")
            if driver[0] == "port":
                self.values[top] = self.leaf(("port", driver[1]))
                stack.pop()
                continue
            if driver[0] == "macro?":
                self.values[top] = self.leaf(("pin", driver[1], driver[2]))
                stack.pop()
                continue
            name, pin = driver
            if self.netlist.is_leaf(name):
                self.values[top] = self.leaf(("pin", name, pin))
                stack.pop()
                continue
            cell, pins = self.netlist.cells[name]
            waiting = [n for p, n in pins.items() if p not in OUTPUT_PINS and n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((cell, pin))
            if function is None:
                raise SystemExit(f"no function for {cell}/{pin}")
            scope = {p: self.values[n] for p, n in pins.items() if p not in OUTPUT_PINS}
            self.values[top] = eval(function, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def read_functions(paths):
    """Output functions of the library's cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = expression.replace("1'b0", "0").replace("1'b1", "-1")
                    functions[(cell, pin)] = expression
    return functions


def endpoint_inputs(netlist):
    """Register and macro inputs and output ports, with the net on each."""
    for name, (cell, pins) in netlist.cells.items():
        if not netlist.is_leaf(name):
            continue
        for pin, net in pins.items():
            if STD_CELL.search(cell) and pin in OUTPUT_PINS:
                continue
            if netlist.driver.get(net, (None,))[0] == "macro?" and netlist.driver[net][1] == name:
                continue
            yield (name, pin), net
    for port in netlist.outputs:
        yield ("port", port), port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--prefix", default="eco1", help="prefix of new cell and net names")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries with the cells' functions")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    released = Netlist(args.released)
    patched = Netlist(args.patched)
    routed = Netlist(args.routed)
    functions = read_functions(args.liberty)
    old = Simulation(released, functions, args.patterns)
    new = Simulation(patched, functions, args.patterns)

    # endpoints whose inputs compute another function
    released_ends = dict(endpoint_inputs(released))
    changed = []
    for end, net in sorted(endpoint_inputs(patched)):
        if end not in released_ends:
            raise SystemExit(f"endpoint {end} is new in the patched netlist")
        if new.of_net(net) != old.of_net(released_ends[end]):
            changed.append((end, net))
    for end, _ in changed:
        if end[0] == "port" or end[0] not in routed.cells or not SEQUENTIAL.match(released.cells[end[0]][0]):
            raise SystemExit(f"changed endpoint {end} is not a register of the routed database")
    if not changed:
        raise SystemExit("the patched netlist changes no register")

    # the new cones, copied back to registers, macros and ports
    cells = {}
    nets = {}
    connections = []

    def source(net):
        """A reference to the net: a database pin or port, or a new net."""
        net = new.root(net)
        driver = patched.driver.get(net)
        if driver[0] == "port":
            return ["port", driver[1]]
        if driver[0] == "macro?" or patched.is_leaf(driver[0]):
            name, pin = driver[-2:]
            if name not in routed.cells or pin not in routed.cells[name][1]:
                raise SystemExit(f"{name}/{pin} is not in the routed database")
            return ["pin", name, pin]
        if net not in nets:
            nets[net] = f"{args.prefix}_net_{len(nets)}"
            name = driver[0]
            cell, pins = patched.cells[name]
            copy = f"{args.prefix}_cell_{len(cells)}"
            cells[name] = (copy, cell)
            connections.append([copy, driver[1], "new", nets[net]])
            for pin, input_net in sorted(pins.items()):
                if pin not in OUTPUT_PINS:
                    connections.append([copy, pin] + source(input_net))
        return ["new", nets[net]]

    moves = []
    for (register, pin), net in changed:
        moves.append([register, pin] + source(net))

    def tcl_list(items):
        return "\n".join("  {" + " ".join("{" + str(x) + "}" for x in item) + "}" for item in items)

    with open(args.tcl, "w") as out:
        out.write("# written by scripts/eco_plan.py\n")
        out.write("set eco_cells {\n" + tcl_list([[copy, cell] for copy, cell in cells.values()]) + "\n}\n")
        out.write("set eco_nets {\n" + "\n".join(f"  {{{n}}}" for n in nets.values()) + "\n}\n")
        out.write("set eco_connections {\n" + tcl_list(connections) + "\n}\n")
        out.write("set eco_moves {\n" + tcl_list(moves) + "\n}\n")

    reused = sorted({tuple(c[2:]) for c in connections + moves if c[2] != "new"})
    summary = {
        "registers_changed": [f"{r}/{p}" for (r, p), _ in changed],
        "cells_new": len(cells),
        "nets_new": len(nets),
        "nets_reused": len(reused),
        "reused": [" ".join(r) for r in reused],
        "patterns": args.patterns,
        "cell_types": sorted({cell for _, cell in cells.values()}),
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"ECO plan: {len(changed)} registers changed, {len(cells)} new cells, "
          f"{len(nets)} new nets, {len(reused)} nets of the database reused")


if __name__ == "__main__":
    main()
