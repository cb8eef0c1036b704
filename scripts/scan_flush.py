#!/usr/bin/env python3
"""Shift known patterns through every scan chain of a gate netlist and compare what leaves each chain."""

import argparse
import collections
import fnmatch
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOLS_MAKEFILE = os.environ.get("CHECK_TOOLS_MK", os.path.join(ROOT, "tools/checks.mk"))

# chains of the top that run through partitions, in shift order
SERIES = {
    "acl_classifier": {
        2: [("field_search", (0, 1))],
        3: [("field_search", (0, 1))],
        4: [("field_search", (0, 1))],
        5: [("field_search", (0, 1))],
        6: [("xp_cache", (0, 1))],
        7: [("xp_cache", (2, 3))],
    },
}

REQUIRED_PORTS = ("scan_in", "scan_out", "clk", "scan_en", "test_mode")
CLOCKS = ("clk", "s_axi_aclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "s_axi_aresetn")
MODELS = ["tb/sensor_stimulus_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_128x64.sv",
          "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
          "tb/models/droop_temp_sensor.sv"]
HALF_PERIOD_NS = 2.5


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain index to (flop count, member names) from the flow's chain report."""
    if not os.path.isfile(path):
        raise CheckError("no chain report %s" % path)
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)\n?", line)
        if header:
            index = int(header.group(1))
            if int(header.group(2)) != index or int(header.group(3)) != index or index in chains:
                raise CheckError("%s:%d: chain %d is listed with other ports or twice" % (path, number, index))
            current = index
            chains[index] = (int(header.group(4)), [])
        elif current is not None and re.fullmatch(r"  \S+\n?", line):
            chains[current][1].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    for index, (count, members) in chains.items():
        if count != len(members):
            raise CheckError("%s: chain %d has %d members, not %d" % (path, index, len(members), count))
    if not chains:
        raise CheckError("%s lists no chain" % path)
    return chains


def module_text(path, name):
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)
    match = re.search(r"^module %s\b.*?^endmodule" % re.escape(name), open(path).read(), re.S | re.M)
    if not match:
        raise CheckError("%s has no module %s" % (path, name))
    return match.group(0)


def read_ports(text):
    """Port name to (direction, width), from the module's declarations."""
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def scan_flops(text):
    return {name.lstrip("\\") for master, name in re.findall(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)}


def tied_off(text, names):
    """Those of names whose CLK, SE and SI are all on nets that a tie-low cell drives."""
    low = set(re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\((\S+?)\)\)", text, re.M))
    tied = set()
    for name in names:
        match = re.search(r"^\s*SDFH\w+\s+\\?%s\s*\((.*?)\);" % re.escape(name), text, re.M | re.S)
        if not match:
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
        if all(pins.get(pin, "").strip() in low for pin in ("CLK", "SE", "SI")):
            tied.add(name)
    return tied


def clocked_and_tied(text, names, clocks):
    """Of names, those whose CLK reaches a clock port through buffers and inverters, and those whose SE and SI
    are both on nets that a tie-low cell drives."""
    low = set(re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\((\S+?)\)\)", text, re.M))
    drivers = {}
    pins_of = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        pins_of[name.lstrip("\\")] = pins
        if re.match(r"(BUF|INV)", master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = pins["A"]
    on_clock, tied = set(), set()
    for name in names:
        pins = pins_of.get(name, {})
        net = pins.get("CLK", "")
        for _ in range(64):
            if net in clocks or net not in drivers:
                break
            net = drivers[net]
        if net in clocks:
            on_clock.add(name)
        if all(pins.get(pin, "") in low for pin in ("SE", "SI")):
            tied.add(name)
    return on_clock, tied


def patterns(chains, length, cycles, seed):
    """Per chain: 0011 repeated, a walking one at a place of its own, then random bits of its own."""
    result = []
    for chain in range(chains):
        bits = [(cycle >> 1) & 1 for cycle in range(length)]
        walk = [0] * length
        walk[chain] = 1
        generator = random.Random(seed * 1000 + chain)
        bits += walk + [generator.randint(0, 1) for _ in range(cycles - 2 * length)]
        result.append("".join(str(bit) for bit in bits))
    return result


def write_harness(path, level, ports, cycles, pattern_file):
    chains = ports["scan_in"][1]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (name, name))
        elif direction == "output":
            connections.append("    .%s()" % name)
        elif name in CLOCKS:
            connections.append("    .%s(clk)" % name)
        elif name in HELD_HIGH:
            connections.append("    .%s(1'b1)" % name)
        else:
            connections.append("    .%s(%d'd0)" % (name, width))
    text = """`timescale 1ns/1ps
module scan_flush_tb;

  logic clk = 1'b0;
  logic [{top}:0] scan_in = '0;
  wire  [{top}:0] scan_out;
  logic [{top}:0] pattern [{cycles}];

  {level} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT END %0d", {cycles});
    $finish;
  end

endmodule
""".format(top=chains - 1, cycles=cycles, level=level, connections=",\n".join(connections),
           pattern_file=pattern_file, half=HALF_PERIOD_NS)
    open(path, "w").write(text)


def fit(sent, seen, longest):
    """The shift length and inversion that explain what left the chain, or None."""
    cycles = len(sent)
    inverted = sent.translate(str.maketrans("01", "10"))
    for length in range(1, longest + 1):
        window = seen[length - 1:]
        if window == sent[:cycles - length + 1]:
            return length, 0
        if window == inverted[:cycles - length + 1]:
            return length, 1
    return None


def simulate(files, top, log, threads):
    command = ["make", "--no-print-directory", "-f", TOOLS_MAKEFILE, "four-state-sim",
               "SIM_LIST=%s" % files, "SIM_TOP=%s" % top, "SIM_LOG=%s" % log, "SIM_THREADS=%d" % threads]
    status = subprocess.run(command, cwd=ROOT).returncode
    if status != 0:
        tail = open(log).read().splitlines()[-15:] if os.path.isfile(log) else []
        raise CheckError("the simulation ended with status %d:\n%s" % (status, "\n".join(tail)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module name of the netlist's top")
    parser.add_argument("--netlist", required=True, help="netlist after scan stitching")
    parser.add_argument("--chains", required=True, help="the level's chain report (scan_chains.txt)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST,CHAINS",
                        help="a partition inside the level: its netlist and chain report")
    parser.add_argument("--out", required=True, help="folder for the harness and the log")
    parser.add_argument("--margin", type=int, default=16, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare", action="append", default=[], metavar="PATTERN",
                        help="spare registers, off the chains by design, whose CLK, SE and SI must be tied low")
    parser.add_argument("--clocked-spare", action="append", default=[], metavar="PATTERN",
                        help="spare registers, off the chains by design, whose CLK must be on a clock and whose "
                             "SE and SI must be tied low")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        text = module_text(args.netlist, args.level)
        ports = read_ports(text)
        for name in REQUIRED_PORTS:
            if name not in ports:
                raise CheckError("%s has no port %s" % (args.level, name))
        count = ports["scan_in"][1]
        if ports["scan_out"][1] != count:
            raise CheckError("scan_in has %d bits and scan_out %d" % (count, ports["scan_out"][1]))

        # the level's own flops, each on exactly one listed chain
        own = read_chains(args.chains)
        listed = collections.Counter(name for _, members in own.values() for name in members)
        flops = scan_flops(text)
        faults = ["%s is on a chain twice" % name for name in sorted(name for name, times in listed.items() if times > 1)]
        faults += ["%s is listed but is no scan flop of the netlist" % name for name in sorted(set(listed) - flops)]
        spares = {name for name in flops - set(listed) if any(fnmatch.fnmatchcase(name, p) for p in args.spare)}
        for pattern in args.spare:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in spares):
                faults.append("no unchained scan flop matches the spare pattern %s" % pattern)
        tied = tied_off(text, spares)
        faults += ["spare scan flop %s is off the chains but its CLK, SE or SI is not tied low" % name
                   for name in sorted(spares - tied)]
        if tied:
            print("%d spare scan flops off the chains, CLK, SE and SI tied low" % len(tied))

        # Spares placed with the cells are sinks of the clock tree from the
        # start, and their CLK is on a clock rather than tied.
        unchained = flops - set(listed)
        clocked = {name for name in unchained if any(fnmatch.fnmatchcase(name, p) for p in args.clocked_spare)}
        for pattern in args.clocked_spare:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in clocked):
                faults.append("no unchained scan flop matches the clocked spare pattern %s" % pattern)
        on_clock, held = clocked_and_tied(text, clocked, [name for name in CLOCKS if name in ports]) if clocked \
            else (set(), set())
        faults += ["spare scan flop %s is off the chains, but its CLK is on no clock" % name
                   for name in sorted(clocked - on_clock)]
        faults += ["spare scan flop %s is off the chains and on a clock, but its SE or SI is not tied low" % name
                   for name in sorted((clocked & on_clock) - held)]
        if clocked & on_clock & held:
            print("%d spare scan flops off the chains, CLK on a clock, SE and SI tied low" % len(clocked & on_clock & held))
        faults += ["scan flop %s is on no chain" % name for name in sorted(unchained - spares - clocked)]
        faults += ["chain %d is listed, but %s has %d chains" % (index, args.level, count) for index in own if index >= count]

        # partitions that the level's chains run through
        blocks = {}
        netlists = [args.netlist]
        for entry in args.block:
            match = re.fullmatch(r"(\w+)=([^,]+),(.+)", entry)
            if not match:
                raise CheckError("--block %s is not NAME=NETLIST,CHAINS" % entry)
            module_text(match.group(2), match.group(1))
            blocks[match.group(1)] = read_chains(match.group(3))
            netlists.append(match.group(2))
        expected = {}
        for chain in range(count):
            length = own.get(chain, (0, []))[0]
            for block, parts in SERIES.get(args.level, {}).get(chain, []):
                if block not in blocks:
                    raise CheckError("chain %d runs through %s, which was not given" % (chain, block))
                for part in parts:
                    if part not in blocks[block]:
                        raise CheckError("%s has no chain %d" % (block, part))
                    length += blocks[block][part][0]
            if length == 0:
                raise CheckError("chain %d has no flop in any chain report" % chain)
            expected[chain] = length
        for fault in faults[:50]:
            print("FAULT " + fault)
        if len(faults) > 50:
            print("FAULT and %d more" % (len(faults) - 50))

        # stimulus, harness and file list
        os.makedirs(args.out, exist_ok=True)
        out = os.path.abspath(args.out)
        longest = max(expected.values()) + args.margin
        cycles = 3 * longest
        sent = patterns(count, longest, cycles, args.seed)
        pattern_file = os.path.join(out, "pattern.mem")
        with open(pattern_file, "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(sent[chain][cycle] for chain in reversed(range(count))) + "\n")
        write_harness(os.path.join(out, "scan_flush_tb.sv"), args.level, ports, cycles, pattern_file)
        models = os.path.join(out, "cells.v")
        if subprocess.run([sys.executable, os.path.join(ROOT, "scripts/cell_models.py"), "--out", models]
                          + netlists, stdout=subprocess.DEVNULL).returncode != 0:
            raise CheckError("no cell models for the netlists")
        files = os.path.join(out, "files.f")
        with open(files, "w") as stream:
            for path in [models] + [os.path.join(ROOT, model) for model in MODELS] + netlists:
                stream.write(os.path.abspath(path) + "\n")
            stream.write(os.path.join(out, "scan_flush_tb.sv") + "\n")

        log = os.path.join(out, "shift.log")
        if os.path.exists(log):
            os.remove(log)
        simulate(files, "scan_flush_tb", log, args.threads)
        seen = ["" for _ in range(count)]
        finished = False
        for line in open(log):
            match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
            if match and len(match.group(2)) == count and int(match.group(1)) == len(seen[0]):
                for chain in range(count):
                    seen[chain] += match.group(2)[count - 1 - chain].lower()
            elif line.strip() == "SHIFT END %d" % cycles:
                finished = True
        if not finished or len(seen[0]) != cycles:
            raise CheckError("the simulation log %s holds %d of %d cycles" % (log, len(seen[0]), cycles))
    except CheckError as error:
        print("ERROR %s" % error)
        print("scan flush %s: not run" % args.level)
        return 1

    # each chain's output against its input, shifted by the chain length
    passed = 0
    for chain in range(count):
        length = expected[chain]
        found = fit(sent[chain], seen[chain], longest)
        unknown = sum(1 for bit in seen[chain][length - 1:] if bit not in "01")
        if found == (length, length % 2):
            passed += 1
            print("chain %d: %d flops, %s, %d cycles shifted, pass"
                  % (chain, length, "inverting" if length % 2 else "not inverting", cycles))
        elif found:
            print("chain %d: %d flops expected, data leaves after %d%s, FAIL"
                  % (chain, length, found[0], ", inverted once more" if found[1] != length % 2 else ""))
        else:
            reference = sent[chain] if length % 2 == 0 else sent[chain].translate(str.maketrans("01", "10"))
            first = next((cycle for cycle in range(length - 1, cycles)
                          if seen[chain][cycle] != reference[cycle - length + 1]), None)
            print("chain %d: %d flops expected, output matches no shift (first difference in cycle %s, "
                  "%d unknown bits), FAIL" % (chain, length, first, unknown))
    failed = count - passed + (1 if faults else 0)
    print("scan flush %s: %d of %d chains pass, %d faults in the chain report"
          % (args.level, passed, count, len(faults)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
