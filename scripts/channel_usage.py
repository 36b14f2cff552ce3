#!/usr/bin/env python3
"""Global-route usage by layer inside a box, from the router's guides."""
import argparse
import math
import sys

# PREFERRED DIRECTIONS AND TRACK PITCHES (flow/make_tracks.tcl)
LAYERS = {
    "Metal2": ("V", 0.48),
    "Metal3": ("H", 0.42),
    "Metal4": ("V", 0.48),
    "Metal5": ("H", 0.42),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    x0, y0, x1, y1 = (round(v * args.dbu) for v in args.box)
    gcell = round(args.gcell * args.dbu)

    crossings = {layer: 0 for layer in LAYERS}
    guides = 0
    nets = 0
    try:
        lines = open(args.guides).read().split("\n")
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    inside = False
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if line == "(":
            inside = True
            continue
        if line == ")":
            inside = False
            continue
        if not inside:
            nets += 1
            continue
        fields = line.split()
        if len(fields) != 5:
            print(f"FAIL: line {number} of {args.guides} is not a guide: {line}")
            return 1
        left, bottom, right, top = (int(v) for v in fields[:4])
        layer = fields[4]
        guides += 1
        if layer not in LAYERS:
            continue
        direction, _ = LAYERS[layer]

        # Gcell edges that the guide crosses inside the box
        if direction == "H":
            if not (y0 <= bottom and top <= y1):
                continue
            start, end = max(left, x0), min(right, x1)
        else:
            if not (x0 <= left and right <= x1):
                continue
            start, end = max(bottom, y0), min(top, y1)
        if end - start > gcell:
            crossings[layer] += round((end - start) / gcell) - 1

    if guides == 0:
        print(f"FAIL: no guides in {args.guides}")
        return 1

    # Capacity: tracks through every inner gcell edge of the box
    columns = math.floor((x1 - x0) / gcell)
    rows = math.floor((y1 - y0) / gcell)
    print(f"channel box {args.box} um, {columns} x {rows} gcells, {nets} nets, {guides} guides")
    print(f"{'layer':8} {'crossings':>10} {'tracks':>10} {'usage %':>8}")
    for layer, (direction, pitch) in LAYERS.items():
        tracks_per_edge = math.floor(args.gcell / pitch)
        if direction == "H":
            edges = (columns - 1) * rows
        else:
            edges = columns * (rows - 1)
        capacity = edges * tracks_per_edge
        usage = 100.0 * crossings[layer] / capacity if capacity else float("nan")
        print(f"{layer:8} {crossings[layer]:10d} {capacity:10d} {usage:8.1f}")
        print(f"FIGURE channel_usage_{layer}_pct {usage:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
