#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib

# COLOUR SCALE
# Blue at no drop through green and yellow to red at the limit; pins past the limit are white.
STOPS = [(0.0, (0, 0, 160)), (0.35, (0, 170, 60)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("picture")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is its rise")
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--width", type=int, default=360)
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltages) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if arguments.ground else arguments.supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit("no pins in %s" % arguments.voltages)

    # Each pixel shows the worst pin that falls in it.
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    width = arguments.width
    height = max(1, round(width * (y_high - y_low) / (x_high - x_low)))
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int((x - x_low) / (x_high - x_low) * width))
        line = min(height - 1, int((y_high - y) / (y_high - y_low) * height))
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    limit = arguments.supply * arguments.limit_pct / 100.0
    rows = []
    for line in worst:
        row = []
        for drop in line:
            row.extend((0, 0, 0) if drop is None else colour(drop / limit))
        rows.append(row)
    write_png(arguments.picture, width, height, rows)

    peak = max(p[2] for p in points)
    print("%s: worst drop %.2f mV (%.2f%% of %.2f V), scale to %.1f mV, %d pins"
          % (arguments.picture, peak * 1000, 100 * peak / arguments.supply, arguments.supply,
             limit * 1000, len(points)))


if __name__ == "__main__":
    main()
