#!/usr/bin/env python3
import argparse
import math
import struct
import sys
import zlib
from pathlib import Path

# FONT
# The floorplan picture's 5 x 8 glyphs, with two that the drop labels add. Its bytecode is not
# written, to keep build output out of scripts/.
sys.dont_write_bytecode = True
from floorplan_picture import GLYPHS as PLAN_GLYPHS  # noqa: E402

GLYPHS = dict(PLAN_GLYPHS)
GLYPHS.update({
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "_": ".....|.....|.....|.....|.....|.....|.....|#####",
})
ADVANCE = 6
TEXT_SCALE = 2

# COLOURS
# Blue at no drop through green and yellow to red at the limit; pins past the limit are purple.
STOPS = [(0.0, (0, 0, 160)), (0.35, (0, 170, 60)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]
OVER_LIMIT = (120, 0, 140)
WHITE = (255, 255, 255)
EMPTY = (228, 228, 228)
INK = (20, 20, 20)
FRAME = (90, 90, 90)

# Pins of a rail lie on every other row boundary (ASAP7 rows are 0.27 um), so a bin of four
# rows always holds pins of that rail and the map shows no stripes.
BIN_UM = 1.08

# Fill, tap and edge cells draw no current. Where one ties with a logic cell for the worst
# voltage, the logic cell is named.
PHYSICAL_PREFIXES = ("FILLER", "TAP_", "PHY_EDGE_ROW")

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def colour(fraction):
    if fraction > 1.0:
        return OVER_LIMIT
    fraction = max(0.0, fraction)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def read_pins(path):
    pins = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline()
        if not header:
            fail(f"{path}: empty file")
        if header.rstrip("\r\n").split(",") != HEADER:
            fail(f"{path}:1: header is not {','.join(HEADER)}")

        for number, line in enumerate(handle, start=2):
            # The sign-off ends every line, so a last line without an end was cut off.
            if not line.endswith("\n"):
                fail(f"{path}:{number}: line cut off: {line!r}")
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != len(HEADER) or not fields[0]:
                    raise ValueError
                x, y, voltage = (float(value) for value in fields[3:6])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            pins.append((fields[0], x, y, voltage))

    if not pins:
        fail(f"{path}: no pins after the header")
    return pins


def read_die(path):
    try:
        with open(path) as handle:
            units = None
            for line in handle:
                fields = line.replace("(", " ").replace(")", " ").split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[:1] == ["DIEAREA"] and units and len(fields) == 6:
                    return tuple(float(value) / units for value in fields[1:5])
                elif fields[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except ValueError:
        pass
    fail(f"{path}: no rectangular DIEAREA after UNITS DISTANCE MICRONS")


def nice_step(span, most):
    for exponent in range(-3, 4):
        for mantissa in (1, 2, 2.5, 5):
            step = mantissa * 10 ** exponent
            if span / step <= most:
                return step
    return span


def ticks(high, most):
    step = nice_step(high, most)
    return [round(index * step, 6) for index in range(int(high / step + 1e-9) + 1)]


def label(value):
    return f"{value:g}"


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def rectangle(self, x0, y0, x1, y1, fill):
        x0, x1 = max(0, x0), min(self.width - 1, x1)
        if x1 < x0:
            return
        run = bytes(fill) * (x1 - x0 + 1)
        for y in range(max(0, y0), min(self.height - 1, y1) + 1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(run)] = run

    def outline(self, x0, y0, x1, y1, line, thickness=1):
        for inset in range(thickness):
            self.rectangle(x0 + inset, y0 + inset, x1 - inset, y0 + inset, line)
            self.rectangle(x0 + inset, y1 - inset, x1 - inset, y1 - inset, line)
            self.rectangle(x0 + inset, y0 + inset, x0 + inset, y1 - inset, line)
            self.rectangle(x1 - inset, y0 + inset, x1 - inset, y1 - inset, line)

    def line(self, x0, y0, x1, y1, ink, thickness=2):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            self.rectangle(x, y, x + thickness - 1, y + thickness - 1, ink)

    def ring(self, centre_x, centre_y, radius, width, ink):
        reach = math.ceil(radius + width)
        for y in range(centre_y - reach, centre_y + reach + 1):
            for x in range(centre_x - reach, centre_x + reach + 1):
                if abs(math.hypot(x - centre_x, y - centre_y) - radius) <= width / 2:
                    self.rectangle(x, y, x, y, ink)

    # Text reads left to right, or bottom to top when turned; (x, y) is its top left as read.
    def text(self, x, y, text, ink, scale=TEXT_SCALE, turned=False):
        for position, character in enumerate(text):
            rows = GLYPHS.get(character, GLYPHS[" "]).split("|")
            for row, marks in enumerate(rows):
                for column, mark in enumerate(marks):
                    if mark != "#":
                        continue
                    along = (position * ADVANCE + column) * scale
                    if turned:
                        self.rectangle(x + row * scale, y - along - scale + 1, x + row * scale + scale - 1,
                                       y - along, ink)
                    else:
                        self.rectangle(x + along, y + row * scale, x + along + scale - 1,
                                       y + row * scale + scale - 1, ink)

    def write(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        try:
            with open(path, "wb") as handle:
                handle.write(b"\x89PNG\r\n\x1a\n")
                handle.write(chunk(b"IHDR", header))
                handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
                handle.write(chunk(b"IEND", b""))
        except OSError as error:
            fail(f"{path}: {error.strerror}")


def text_width(text, scale=TEXT_SCALE):
    return (len(text) * ADVANCE - 1) * scale


def text_height(scale=TEXT_SCALE):
    return 7 * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="RAIL.voltage.csv written by the sign-off's IR check")
    parser.add_argument("picture")
    parser.add_argument("--power-mw", type=float, required=True, help="virus power of the IR run")
    parser.add_argument("--run", required=True, help="name of the run that wrote the voltages")
    parser.add_argument("--rail", help="rail name for the title; default is the file name up to its first dot")
    parser.add_argument("--def", dest="layout", help="DEF whose DIEAREA sets the axes; default is the pins' extent")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is its rise")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="top of the colour scale")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    if not arguments.run.strip():
        fail("--run is empty")
    if not arguments.power_mw > 0:
        fail(f"--power-mw {arguments.power_mw} is not a power")
    rail = arguments.rail or Path(arguments.voltages).name.split(".")[0]
    supply = arguments.supply

    pins = [(name, x, y, voltage if arguments.ground else supply - voltage)
            for name, x, y, voltage in read_pins(arguments.voltages)]

    # WORST PIN
    peak = max(pin[3] for pin in pins)
    tied = [pin for pin in pins if pin[3] == peak]
    named = [pin for pin in tied if not pin[0].startswith(PHYSICAL_PREFIXES)]
    worst_name, worst_x, worst_y, _ = (named or tied)[0]

    # DIE AND SCALE
    if arguments.layout:
        die_x0, die_y0, die_x1, die_y1 = read_die(arguments.layout)
    else:
        die_x0, die_y0 = min(0.0, min(pin[1] for pin in pins)), min(0.0, min(pin[2] for pin in pins))
        die_x1, die_y1 = max(pin[1] for pin in pins), max(pin[2] for pin in pins)
    outside = [pin for pin in pins if not (die_x0 <= pin[1] <= die_x1 and die_y0 <= pin[2] <= die_y1)]
    if outside:
        fail(f"{len(outside)} pins lie outside the die, first {outside[0][0]} at ({outside[0][1]}, {outside[0][2]})")

    line_height = text_height() + 8
    left = 24 + text_height() + 12 + text_width("000") + 10
    top = 16 + line_height + 16
    legend_width = text_width("00") + 18 + 28 + 18 + text_width("0.00") + 20
    plot_width = arguments.width - left - 24 - legend_width
    scale = plot_width / (die_x1 - die_x0)
    plot_height = round((die_y1 - die_y0) * scale)
    width = arguments.width
    height = top + plot_height + 12 + text_height() + 14 + text_height() + 20
    picture = Picture(width, height)

    def to_x(value):
        return left + round((value - die_x0) * scale)

    def to_y(value):
        return top + plot_height - round((value - die_y0) * scale)

    # TITLE
    title = f"{rail} static IR drop at {arguments.power_mw:.1f} mW virus power, run {arguments.run}"
    picture.text((width - text_width(title)) // 2, 16, title, INK)

    # DROP MAP
    # Each bin shows its worst pin.
    limit = supply * arguments.limit_pct / 100.0
    columns = math.ceil((die_x1 - die_x0) / BIN_UM)
    rows = math.ceil((die_y1 - die_y0) / BIN_UM)
    worst = {}
    for _, x, y, drop in pins:
        key = (min(columns - 1, int((x - die_x0) / BIN_UM)), min(rows - 1, int((y - die_y0) / BIN_UM)))
        if drop > worst.get(key, -math.inf):
            worst[key] = drop
    picture.rectangle(to_x(die_x0), to_y(die_y1), to_x(die_x1) - 1, to_y(die_y0) - 1, EMPTY)
    for (column, row), drop in worst.items():
        x0 = to_x(die_x0 + column * BIN_UM)
        x1 = min(to_x(die_x1), to_x(die_x0 + (column + 1) * BIN_UM)) - 1
        y0 = max(to_y(die_y1), to_y(die_y0 + (row + 1) * BIN_UM))
        y1 = to_y(die_y0 + row * BIN_UM) - 1
        picture.rectangle(x0, y0, x1, y1, colour(drop / limit))
    picture.outline(to_x(die_x0) - 1, to_y(die_y1) - 1, to_x(die_x1), to_y(die_y0), FRAME)

    # AXES
    for value in ticks(die_x1 - die_x0, 8):
        x = to_x(die_x0 + value)
        picture.rectangle(x, to_y(die_y0) + 1, x, to_y(die_y0) + 7, FRAME)
        text = label(value)
        picture.text(x - text_width(text) // 2, to_y(die_y0) + 12, text, INK)
    for value in ticks(die_y1 - die_y0, 10):
        y = to_y(die_y0 + value)
        picture.rectangle(left - 8, y, left - 2, y, FRAME)
        text = label(value)
        picture.text(left - 12 - text_width(text), y - text_height() // 2, text, INK)
    axis_name = "x (um)"
    picture.text(left + (plot_width - text_width(axis_name)) // 2, to_y(die_y0) + 12 + text_height() + 14,
                 axis_name, INK)
    axis_name = "y (um)"
    picture.text(24, top + (plot_height + text_width(axis_name)) // 2, axis_name, INK, turned=True)

    # COLOUR BAR
    # Millivolts on the left of the bar, percent of the supply on the right, the limit at the top
    legend_left = left + plot_width + 24
    bar_left = legend_left + text_width("00") + 18
    bar_right = bar_left + 27
    over_top = top + 8
    picture.rectangle(bar_left, over_top, bar_right, over_top + 20, OVER_LIMIT)
    picture.outline(bar_left - 1, over_top - 1, bar_right + 1, over_top + 21, FRAME)
    picture.text(bar_right + 10, over_top + 4, "over", INK)

    bar_top = over_top + 20 + 2 * line_height + 8
    bar_bottom = bar_top + min(plot_height - bar_top + top - 3 * line_height, 520)
    bar_height = bar_bottom - bar_top
    picture.text(bar_left - 10 - text_width("mV"), bar_top - line_height - 8, "mV", INK)
    picture.text(bar_right + 10, bar_top - line_height - 8, "%", INK)
    for row in range(bar_height + 1):
        picture.rectangle(bar_left, bar_bottom - row, bar_right, bar_bottom - row, colour(row / bar_height))
    picture.outline(bar_left - 1, bar_top - 1, bar_right + 1, bar_bottom + 1, FRAME)

    def bar_y(drop):
        return bar_bottom - round(drop / limit * bar_height)

    for millivolts in ticks(limit * 1000, 9):
        y = bar_y(millivolts / 1000)
        picture.rectangle(bar_left - 7, y, bar_left - 2, y, FRAME)
        text = label(millivolts)
        picture.text(bar_left - 10 - text_width(text), y - text_height() // 2, text, INK)
    percents = ticks(arguments.limit_pct, 8)
    if bar_y(supply * percents[-1] / 100) - bar_top > line_height:
        percents.append(arguments.limit_pct)
    for percent in percents:
        y = bar_y(supply * percent / 100)
        picture.rectangle(bar_right + 2, y, bar_right + 7, y, FRAME)
        picture.text(bar_right + 10, y - text_height() // 2, label(percent), INK)
    caption = f"% of {supply:.2f} V"
    picture.text(legend_left + (legend_width - 20 - text_width(caption)) // 2, bar_bottom + 16, caption, INK)

    # The worst pin's drop is notched across the bar.
    y = bar_y(min(peak, limit))
    picture.rectangle(bar_left - 4, y - 1, bar_right + 4, y + 1, INK)

    # WORST PIN MARK
    mark_x, mark_y = to_x(worst_x), to_y(worst_y)
    picture.ring(mark_x, mark_y, 10, 6, WHITE)
    picture.ring(mark_x, mark_y, 10, 3, INK)
    lines = [f"worst {peak * 1000:.2f} mV, {100 * peak / supply:.2f}%",
             worst_name,
             f"at ({worst_x:.1f}, {worst_y:.1f}) um"]
    box_width = max(text_width(text) for text in lines) + 20
    box_height = len(lines) * line_height + 12
    offset = 36
    for step_x, step_y in ((-1, 1), (1, 1), (-1, -1), (1, -1)):
        box_x = mark_x + step_x * offset - (box_width if step_x < 0 else 0)
        box_y = mark_y + step_y * offset - (box_height if step_y < 0 else 0)
        if left + 4 <= box_x and box_x + box_width <= left + plot_width - 4 \
                and top + 4 <= box_y and box_y + box_height <= top + plot_height - 4:
            break
    else:
        box_x, box_y = left + 4, top + 4
    corner_x = box_x + (box_width if step_x < 0 else 0)
    corner_y = box_y + (0 if step_y > 0 else box_height)
    reach = math.hypot(corner_x - mark_x, corner_y - mark_y)
    picture.line(round(mark_x + (corner_x - mark_x) * 12 / reach), round(mark_y + (corner_y - mark_y) * 12 / reach),
                 corner_x, corner_y, INK)
    picture.rectangle(box_x, box_y, box_x + box_width, box_y + box_height, WHITE)
    picture.outline(box_x, box_y, box_x + box_width, box_y + box_height, INK, thickness=2)
    for index, text in enumerate(lines):
        picture.text(box_x + 10, box_y + 10 + index * line_height, text, INK)

    picture.write(arguments.picture)
    print(f"{arguments.picture}: {rail} worst {peak * 1000:.2f} mV ({100 * peak / supply:.2f}% of {supply:.2f} V) "
          f"at {worst_name} ({worst_x:.1f}, {worst_y:.1f}) um, {len(pins)} pins, "
          f"{arguments.power_mw:.1f} mW, run {arguments.run}")


if __name__ == "__main__":
    main()
