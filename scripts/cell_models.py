#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells that some netlists use, from the platform's models."""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL = re.compile(r"\b([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(R|L|SL|SRAM)\b")


def read_models():
    """Each cell's module text, named without its threshold suffix, and every primitive once."""
    modules, primitives = {}, {}
    paths = sorted(glob.glob(os.path.join(MODEL_DIR, "*.v")))
    # dff.v repeats the flops in a form without primitives
    paths = [path for path in paths if os.path.basename(path) != "dff.v"]
    if not paths:
        raise SystemExit("no cell models in %s" % MODEL_DIR)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def cell_model(text, base, threshold, delay_ns):
    """One cell without its timing checks, with a clock-to-output delay on storage cells."""
    text = text.replace("%s_ASAP7_75t_R" % base, "%s_ASAP7_75t_%s" % (base, threshold), 1)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.S | re.M)

    # the timing checks drove the delayed copies of the inputs
    inputs = " ".join(re.findall(r"^\s*input ([^;]*);", text, re.M)).replace(",", " ").split()
    assigns = "".join("\tassign delayed_%s = %s;\n" % (name, name) for name in inputs
                      if re.search(r"\bdelayed_%s\b" % name, text))
    text = text.replace("\n\t// Function\n", "\n%s\n\t// Function\n" % assigns, 1) if assigns else text

    # Storage cells change their outputs a little after the clock, so that
    # a zero-delay clock tree cannot let a flop see its neighbour's new value.
    if re.search(r"\baltos_(dff|latch)", text) and "GCLK" not in text:
        text = re.sub(r"^(\s*)buf \((Q|QN), ", r"\1buf #(%g) (\2, " % delay_ns, text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--delay-ps", type=float, default=20.0, help="clock-to-output delay of storage cells")
    parser.add_argument("sources", nargs="+", help="netlists or RTL that instantiate kit cells")
    args = parser.parse_args()

    used = set()
    for path in args.sources:
        used.update(CELL.findall(open(path).read()))
    modules, primitives = read_models()
    missing = sorted("%s_ASAP7_75t_%s" % cell for cell in used if cell[0] not in modules)
    if missing:
        print("no model for: %s" % " ".join(missing), file=sys.stderr)
        return 1

    parts = ["`timescale 1ns/1ps\n"]
    parts += [primitives[name] + "\n" for name in sorted(primitives)]
    for base, threshold in sorted(used):
        parts.append(cell_model(modules[base], base, threshold, args.delay_ps / 1000.0) + "\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(parts))
    print("%d cell models in %s" % (len(used), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
