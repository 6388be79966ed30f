#!/usr/bin/env python3
import argparse
import re
import sys

PORT_PIN = re.compile(r"(req|ret|xlt)(\d+)_")
PORT_CELL = re.compile(r"u_port(\d+)[./]")

# DEF ORIENTATIONS
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# DEF READING
def statements(handle, first_line):
    text = []
    for line in handle:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    raise SystemExit(f"port_bands: section {first_line.split()[0]} has no END")


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def read_def(path):
    layout = {"units": None, "die": None, "pins": [], "cells": [], "unplaced": 0}
    sections = 0
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "UNITS":
                layout["units"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[0] == "PINS":
                sections += 1
                for statement in statements(handle, line):
                    read_pin(statement, layout)
            elif tokens[0] == "COMPONENTS":
                sections += 1
                for statement in statements(handle, line):
                    read_cell(statement, layout)
            if sections == 2:
                break
    if layout["units"] is None or layout["die"] is None or sections < 2:
        raise SystemExit(f"port_bands: {path} lacks UNITS, DIEAREA, PINS or COMPONENTS")
    return layout


# A pin's point is its placement plus the centre of its first shape.
def read_pin(tokens, layout):
    if tokens[0] != "-":
        return
    match = PORT_PIN.match(tokens[1])
    if not match:
        return
    placed = placement(tokens)
    if placed is None:
        return
    x, y, orientation = placed
    if "LAYER" in tokens:
        at = tokens.index("LAYER")
        corners = [int(token) for token in tokens[at + 2:at + 10] if re.fullmatch(r"-?\d+", token)]
        dx, dy = TURNS[orientation]((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
        x, y = x + dx, y + dy
    layout["pins"].append((int(match.group(2)), match.group(1), x, y))


# Escapes are dropped before the name is matched, and the hierarchy may be flattened with
# either divider.
def read_cell(tokens, layout):
    if tokens[0] != "-":
        return
    name = tokens[1].replace("\\", "")
    match = PORT_CELL.match(name)
    if not match:
        return
    placed = placement(tokens)
    if placed is None:
        layout["unplaced"] += 1
        return
    layout["cells"].append((int(match.group(1)), placed[0], placed[1]))


# BANDS AND FIGURES
def percentile(values, fraction):
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


# A port's band spans its pins on both edges, widened by half a pin pitch at each end, because
# the floorplan puts each pin in the middle of its own slot of the band.
def bands(pins, die, units):
    middle = (die[0] + die[2]) / 2
    sides = {}
    for port, _, x, y in pins:
        side = "west" if x < middle else "east"
        sides.setdefault(port, {}).setdefault(side, []).append(y / units)
    result = {}
    for port, by_side in sides.items():
        low, high = None, None
        for ys in by_side.values():
            ys.sort()
            half = (ys[-1] - ys[0]) / (len(ys) - 1) / 2 if len(ys) > 1 else 0.0
            low = ys[0] - half if low is None else min(low, ys[0] - half)
            high = ys[-1] + half if high is None else max(high, ys[-1] + half)
        result[port] = {"west": by_side.get("west"), "east": by_side.get("east"), "band": (low, high)}
    return result


def band_of(y, port_bands):
    for port, entry in sorted(port_bands.items()):
        low, high = entry["band"]
        if low <= y <= high:
            return port
    return None


def span(ys):
    return f"{ys[0]:.1f}-{ys[-1]:.1f}" if ys else "none"


# TABLE
def report(path):
    layout = read_def(path)
    units = layout["units"]
    port_bands = bands(layout["pins"], layout["die"], units)
    cells = {}
    for port, x, y in layout["cells"]:
        cells.setdefault(port, []).append((x / units, y / units))
    die = layout["die"]
    print(f"{path}")
    print(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(layout['cells'])} port cells placed, {layout['unplaced']} unplaced; y in um, cell origins")
    header = (f"{'port':>4} {'west pins':>12} {'east pins':>12} {'band':>12} {'cells':>6} {'y mean':>7} "
              f"{'y p10':>7} {'y p50':>7} {'y p90':>7} {'x mean':>7} {'in band':>8} {'p50 in':>7} {'off by':>7}")
    print(header)
    failed = []
    for port in sorted(set(port_bands) | set(cells)):
        entry = port_bands.get(port)
        placed = cells.get(port, [])
        if entry is None or not placed:
            print(f"{port:>4} {'no pins' if entry is None else 'no cells'}")
            failed.append(port)
            continue
        low, high = entry["band"]
        ys = sorted(y for _, y in placed)
        median = percentile(ys, 0.5)
        home = band_of(median, port_bands)
        inside = sum(1 for y in ys if low <= y <= high) / len(ys)
        off = median - high if median > high else median - low if median < low else 0.0
        label = "-" if home is None else f"band {home}"
        flag = ""
        if home != port:
            failed.append(port)
            flag = "  <- in another port's band" if home is not None else "  <- outside every band"
        print(f"{port:>4} {span(entry['west']):>12} {span(entry['east']):>12} {low:>5.1f}-{high:<6.1f} "
              f"{len(ys):>6} {sum(ys) / len(ys):>7.1f} {percentile(ys, 0.1):>7.1f} {median:>7.1f} "
              f"{percentile(ys, 0.9):>7.1f} {sum(x for x, _ in placed) / len(placed):>7.1f} "
              f"{100 * inside:>7.1f}% {label:>7} {off:>+7.1f}{flag}")
    if failed:
        print(f"FAIL: logic median outside its own pins' band for port {', '.join(str(p) for p in failed)}")
    else:
        print("PASS: every port's logic median lies in its own pins' band")
    print()
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="placed or final DEF")
    arguments = parser.parse_args()
    results = [report(path) for path in arguments.defs]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
