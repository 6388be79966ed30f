#!/usr/bin/env python3
"""Picture and band summary of a global-route congestion grid (x0,y0,x1,y1,usage % per gcell)."""
import argparse
import csv
import sys

sys.dont_write_bytecode = True
from ir_map import FRAME, INK, OVER_LIMIT, Picture, colour, label, read_die, text_height, text_width, ticks  # noqa: E402


def fail(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_grid(path):
    cells = []
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
                fail(f"{path}: no x0,y0,x1,y1 header")
            for number, row in enumerate(rows, 2):
                if len(row) != 5:
                    fail(f"{path}:{number}: {len(row)} fields")
                cells.append(tuple(float(value) for value in row))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except ValueError:
        fail(f"{path}: a value is not a number")
    if not cells:
        fail(f"{path}: no gcells")
    return cells


def summary(cells, low, high):
    values = sorted(value for x0, y0, x1, y1, value in cells if low <= (y0 + y1) / 2 < high)
    if not values:
        return None
    return (sum(values) / len(values), values[int(0.95 * (len(values) - 1))], values[-1],
            sum(1 for value in values if value >= 90.0), len(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid")
    parser.add_argument("picture")
    parser.add_argument("--def", dest="layout", required=True, help="DEF whose DIEAREA sets the axes")
    parser.add_argument("--run", required=True)
    parser.add_argument("--bands", required=True, help="port band edges from south to north, um, comma-separated")
    parser.add_argument("--width", type=int, default=700)
    arguments = parser.parse_args()

    cells = read_grid(arguments.grid)
    die_x0, die_y0, die_x1, die_y1 = read_die(arguments.layout)
    edges = [float(value) for value in arguments.bands.split(",")]
    if len(edges) != 5 or edges != sorted(edges):
        fail("--bands needs five rising edges")

    # SUMMARY
    print(f"{'region':<9} {'mean %':>7} {'p95 %':>7} {'max %':>7} {'>=90%':>6} gcells")
    regions = [(f"band{index}", edges[index], edges[index + 1]) for index in range(4)]
    regions.append(("above", edges[4], die_y1 + 1))
    for name, low, high in regions:
        found = summary(cells, low, high)
        if found is None:
            fail(f"no gcells in {name}")
        mean, p95, peak, hot, count = found
        print(f"{name:<9} {mean:7.1f} {p95:7.1f} {peak:7.1f} {hot:6d} {count}")

    # PICTURE
    left, top = 24 + text_height() + 12 + text_width("000") + 10, 16 + text_height() + 24
    plot_width = arguments.width - left - 24
    scale = plot_width / (die_x1 - die_x0)
    plot_height = round((die_y1 - die_y0) * scale)
    picture = Picture(arguments.width, top + plot_height + 12 + text_height() + 40)

    def to_x(value):
        return left + round((value - die_x0) * scale)

    def to_y(value):
        return top + plot_height - round((value - die_y0) * scale)

    title = f"Global-route usage by gcell, run {arguments.run} (purple over 100%)"
    picture.text(max(4, (arguments.width - text_width(title)) // 2), 16, title, INK)
    for x0, y0, x1, y1, value in cells:
        fill = OVER_LIMIT if value > 100.0 else colour(value / 100.0)
        picture.rectangle(to_x(x0), to_y(y1), max(to_x(x0), to_x(x1) - 1), max(to_y(y1), to_y(y0) - 1), fill)
    for edge in edges:
        picture.rectangle(to_x(die_x0), to_y(edge), to_x(die_x1), to_y(edge), INK)
    picture.outline(to_x(die_x0) - 1, to_y(die_y1) - 1, to_x(die_x1), to_y(die_y0), FRAME)
    for value in ticks(die_x1 - die_x0, 6):
        x = to_x(die_x0 + value)
        picture.rectangle(x, to_y(die_y0) + 1, x, to_y(die_y0) + 7, FRAME)
        picture.text(x - text_width(label(value)) // 2, to_y(die_y0) + 12, label(value), INK)
    for value in ticks(die_y1 - die_y0, 8):
        y = to_y(die_y0 + value)
        picture.rectangle(left - 8, y, left - 2, y, FRAME)
        picture.text(left - 12 - text_width(label(value)), y - text_height() // 2, label(value), INK)
    picture.write(arguments.picture)
    print(f"{arguments.picture}: {len(cells)} gcells, run {arguments.run}")


if __name__ == "__main__":
    main()
