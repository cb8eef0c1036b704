#!/usr/bin/env python3
import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) (.*?)-reference_pin \[get_pins \{[^}]*\}\] (.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--means", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    means = {}
    for line in open(args.means):
        name, value = line.split()
        means[name] = float(value)

    body = []
    replaced = 0
    for line in open(args.raw):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        match = DELAY.match(line)
        if match:
            direction, delay, options, targets = match.groups()
            clock = CLOCK.search(options)
            if clock is None or clock.group(1) not in means:
                print(f"FAULT {line}: no mean arrival for its clock")
                return 1
            mean = means[clock.group(1)]
            value = float(delay) + mean if direction == "input" else float(delay) - mean
            line = f"set_{direction}_delay {value:.4f} {options.strip()} {targets}"
            replaced += 1
        elif "-reference_pin" in line:
            print(f"FAULT {line}: a reference pin that is not a port delay")
            return 1
        body.append(line)

    arrivals = ", ".join(f"{name} {value:.2f} ps" for name, value in sorted(means.items()))
    head = [
        f"# {args.level}, {args.mode} mode, {args.corner.upper()} corner",
        "# Port delays count from the registers' mean clock arrival on the routed",
        "# layout at this corner, which differs by corner, so each corner has a file",
        "# of its own. Inputs add the mean and outputs take it off.",
        f"# mean arrival: {arrivals}",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + [""] + body) + "\n")
    print(f"{args.out}: {replaced} port delays counted from the mean arrival ({arrivals})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
