#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib


def bump_sites(args):
    center_x, center_y = args.sensor_site
    sites = []
    for column in range(-args.columns, args.columns + 1):
        for row in range(-args.rows, args.rows + 1):
            x = center_x + args.pitch * column
            y = center_y + args.pitch * row
            if column == 0 and row == 0:
                net = args.sensor_net
            else:
                net = args.even_net if (column + row) % 2 == 0 else args.odd_net
            sites.append((net, x, y))
    return sites


def pad_pins(sites, straps, layer, pad):
    # The part of each strap that lies wholly inside the octagonal pad, whose
    # sides are pad/2 from its centre, becomes a port of the strap's net.
    apothem = pad / 2
    diagonal = apothem * math.sqrt(2)
    pins = []
    for net, x, y in sites:
        for strap_net, strap_layer, x0, y0, x1, y1 in straps:
            if strap_net != net or strap_layer != layer:
                continue
            far = max(abs(x0 - x), abs(x1 - x))
            # a strap that only touches the pad's side is left out, as the sign-off's feed points do
            if far >= apothem - 0.001:
                continue
            half = min(apothem, diagonal - far)
            bottom, top = max(y0, y - half), min(y1, y + half)
            if top > bottom:
                pins.append((net, x0, bottom, x1, top))
    return pins


def cut(strap, windows):
    x0, y0, x1, y1 = strap
    pieces = []
    start = y0
    for bottom, top in sorted(windows):
        if bottom > start:
            pieces.append((x0, start, x1, bottom))
        start = max(start, top)
    if start < y1:
        pieces.append((x0, start, x1, y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--sensor-site", type=float, nargs=2, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--sensor-net", required=True)
    parser.add_argument("--even-net", required=True)
    parser.add_argument("--odd-net", required=True)
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--blocked-layers", nargs="+", required=True)
    parser.add_argument("--closed-layers", nargs="+", required=True)
    parser.add_argument("--edge-layers", nargs="+", required=True, help="EDGE:LAYER, such as W:M4")
    args = parser.parse_args()
    supplies = [args.even_net, args.odd_net, args.sensor_net]

    straps = []
    for line in open(args.straps):
        net, layer, *box = line.split()
        straps.append((net, layer, *map(float, box)))
    pins = pad_pins(bump_sites(args), straps, args.pin_layer, args.pad)

    faults = []
    for net in supplies:
        if not any(pin[0] == net for pin in pins):
            faults.append(f"{net} has no {args.pin_layer} strap under any of its bumps")

    # every sign-off feed point on a pin of its net, and every pin fed
    sources = tomllib.load(open(args.signoff, "rb"))["power"]["sources"]
    fed = set()
    for net, points in sources.items():
        for layer, x, y in points:
            inside = [index for index, pin in enumerate(pins)
                      if pin[0] == net and layer == args.pin_layer
                      and pin[1] <= x <= pin[3] and pin[2] <= y <= pin[4]]
            if not inside:
                faults.append(f"feed point {net} {layer} ({x}, {y}) lies on no pin of {net}")
            fed.update(inside)
    # a strap under a pad that the sign-off does not feed only makes its drop pessimistic
    unfed = [pin for index, pin in enumerate(pins) if index not in fed]

    text = open(args.raw).read()
    macro = re.search(r"^MACRO (\S+)$", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not macro or not size:
        faults.append(f"{args.raw} has no macro with a size")
        for fault in faults:
            print(f"FAULT {fault}")
        return 1
    name = macro.group(1)
    width, height = float(size.group(1)), float(size.group(2))

    # signal pins as written; supply pins and obstructions anew
    pin_blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    kept = [(pin, body) for pin, body in pin_blocks
            if pin not in supplies and not re.search(r"USE (POWER|GROUND)", body)]
    # every signal pin on an edge of the outline, on that edge's layer
    edge_layers = dict(item.split(":") for item in args.edge_layers)
    for pin, body in kept:
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                edges = [edge for edge, touches in (("W", x0 <= 0), ("E", x1 >= width), ("S", y0 <= 0),
                                                    ("N", y1 >= height)) if touches]
                if not edges:
                    faults.append(f"pin {pin} at ({x0}, {y0}) is on no edge")
                elif all(edge_layers.get(edge) != layer for edge in edges):
                    faults.append(f"pin {pin} on the {edges[0]} edge is on {layer}")

    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer is not None:
            obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    for layer in args.blocked_layers:
        if layer not in obstructions:
            faults.append(f"the abstract has no obstruction on {layer}")
    for layer in args.closed_layers:
        obstructions[layer] = [(0.0, 0.0, width, height)]
    windows = {}
    for net, x0, y0, x1, y1 in pins:
        windows.setdefault((x0, x1), []).append((y0, y1))
    obstructions[args.pin_layer] = [
        piece for strap_net, strap_layer, x0, y0, x1, y1 in straps if strap_layer == args.pin_layer
        for piece in cut((x0, y0, x1, y1), windows.get((x0, x1), []))]

    out = [text[:macro.start()].rstrip("\n"), "", f"MACRO {name}"]
    header = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^  PIN ", text, re.M | re.S)
    out.append(header.group(1).rstrip("\n"))
    for pin, body in kept:
        out.append(f"  PIN {pin}\n{body.rstrip(chr(10))}\n  END {pin}")
    for net in supplies:
        use = "GROUND" if net == args.odd_net else "POWER"
        rects = [f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for pin_net, x0, y0, x1, y1 in pins
                 if pin_net == net]
        out.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER {args.pin_layer} ;")
        out.extend(rects)
        out.append(f"    END\n  END {net}")
    out.append("  OBS")
    for layer, rects in obstructions.items():
        out.append(f"    LAYER {layer} ;")
        out.extend(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)
    out.append("  END")
    out.append(f"END {name}")
    out.append("")
    out.append("END LIBRARY")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    counts = ", ".join(f"{net} {sum(1 for pin in pins if pin[0] == net)}" for net in supplies)
    print(f"{args.out}: {len(kept)} signal pins, {args.pin_layer} supply ports at the bumps ({counts}), "
          f"obstructions on {' '.join(obstructions)}")
    for net, x0, y0, x1, y1 in unfed:
        print(f"note: {net} port at ({x0:.3f}, {y0:.3f}) under a pad has no feed point in the sign-off")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
