#!/usr/bin/env python3
"""Split a rail's static drop into the grid's share down to the via stacks and the rails' share."""

import argparse
import csv
import math
import sys


def fail(message):
    print(f"ir_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    pins = []
    try:
        with open(path, newline="") as source:
            rows = csv.reader(source)
            header = next(rows, None)
            if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                try:
                    pins.append((row[0], float(row[3]), float(row[4]), float(row[5])))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed line {row}")
    except OSError as error:
        fail(str(error))
    if not pins:
        fail(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--tile", type=float, default=10.8, help="strap pitch of M6 and M7 in um")
    args = parser.parse_args()

    # DROP PER PIN
    pins = read_pins(args.voltage_csv)
    if args.net == "VDD":
        drops = [(name, x, y, args.volts - volts) for name, x, y, volts in pins]
    else:
        drops = [(name, x, y, volts) for name, x, y, volts in pins]

    # TILES
    # Every tile of one strap pitch holds a via stack from the mesh to the rails, so its least
    # dropped pin stands for the grid down to that stack, and the rest of a pin's drop is taken
    # in the rails and short straps between stacks.
    floor = {}
    for _, x, y, drop in drops:
        key = (math.floor(x / args.tile), math.floor(y / args.tile))
        floor[key] = min(floor.get(key, drop), drop)

    worst = max(drops, key=lambda pin: pin[3])
    name, x, y, drop = worst
    upper = floor[(math.floor(x / args.tile), math.floor(y / args.tile))]
    lower_max = max(d - floor[(math.floor(px / args.tile), math.floor(py / args.tile))]
                    for _, px, py, d in drops)
    upper_max = max(floor.values())

    def percent(value):
        return 100.0 * value / args.volts

    print(f"net {args.net}: {len(drops)} pins, {len(floor)} tiles of {args.tile} um")
    print(f"worst pin {name} at ({x:.3f}, {y:.3f}): {drop * 1000:.2f} mV, {percent(drop):.3f} %")
    print(f"  grid to the via stack: {upper * 1000:.2f} mV, {percent(upper):.3f} %")
    print(f"  rails beyond the stack: {(drop - upper) * 1000:.2f} mV, {percent(drop - upper):.3f} %")
    print(f"largest grid drop at a via stack: {upper_max * 1000:.2f} mV, {percent(upper_max):.3f} %")
    print(f"largest rail drop beyond a stack: {lower_max * 1000:.2f} mV, {percent(lower_max):.3f} %")


if __name__ == "__main__":
    main()
