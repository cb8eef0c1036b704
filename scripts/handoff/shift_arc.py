#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced group")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--by", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    pin = re.search(rf'pin\("{re.escape(args.pin)}"\)\s*{{', text)
    if not pin:
        print(f"no pin {args.pin} in {args.liberty}")
        return 1
    pin_end = group_end(text, pin.start())
    for timing in re.finditer(r"timing\(\)\s*{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = group_end(text, start)
        body = text[start:end]
        if f"timing_type : {args.timing_type};" not in body or f'related_pin : "{args.related}";' not in body:
            continue
        table = re.search(rf"{args.table}\(\w+\)\s*{{\s*values\((.*?)\);", body, re.S)
        if not table:
            continue
        shifted = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + args.by:g}", table.group(1))
        begin = start + table.start(1)
        text = text[:begin] + shifted + text[start + table.end(1):]
        open(args.out, "w").write(text)
        print(f"{args.out}: {args.table} of {args.pin} {args.timing_type} to {args.related} moved by {args.by:g} ps")
        return 0
    print(f"no {args.timing_type} {args.table} of {args.pin} to {args.related} in {args.liberty}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
