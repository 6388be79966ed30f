#!/usr/bin/env python3
import argparse
import re
import struct
import zlib
from array import array

# UNITS
# Order sets the legend. Neighbouring units get colours far apart.
UNITS = [
    ("port0", "port 0", (50, 100, 180)),
    ("port1", "port 1", (110, 190, 235)),
    ("port2", "port 2", (50, 165, 140)),
    ("port3", "port 3", (165, 140, 220)),
    ("response_buffers", "response buffers", (235, 215, 130)),
    ("miss_queue", "miss queue", (215, 110, 20)),
    ("arbiter", "arbiter", (0, 0, 0)),
    ("l2_tlb", "L2 TLB", (40, 135, 50)),
    ("registers", "registers", (240, 110, 130)),
    ("fault_buffer", "fault buffer", (170, 205, 50)),
    ("invalidate", "invalidate", (120, 40, 30)),
    ("walkers", "walkers", (245, 185, 40)),
    ("walk_cache", "walk cache", (200, 60, 180)),
    ("memory_port", "memory port", (200, 35, 35)),
    ("clock", "clock tree, resets", (150, 150, 150)),
]
UNIT_INDEX = {key: index for index, (key, _, _) in enumerate(UNITS)}

# Pins by interface, matched on the port name
PINS = [
    (r"req\d+_", "requests", (0, 51, 136)),
    (r"ret\d+_", "returns", (221, 0, 0)),
    (r"xlt\d+_", "translations", (0, 136, 0)),
    (r"mem_", "memory port", (238, 119, 0)),
    (r"(axi_|irq_fault|clk_axi_en)", "register port", (136, 34, 170)),
    (r"", "clock, reset, scan", (90, 90, 90)),
]

WHITE = (255, 255, 255)
CORE = (246, 246, 246)
INK = (20, 20, 20)

# FONT
# 5 x 8 glyphs, rows from the top. Row 7 holds descenders.
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    ",": ".....|.....|.....|.....|.....|..##.|...#.|..#..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    "-": ".....|.....|.....|.###.|.....|.....|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "/": "....#|...#.|...#.|..#..|.#...|.#...|#....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": ".###.|#....|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|....#|.###.",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|####.|#...#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.####|#...#|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8
ADVANCE = 6
LINE = 9


def text_width(text):
    return len(text) * ADVANCE - 1


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [list(WHITE) * width for _ in range(height)]

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = colour

    def rectangle(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.pixels[y][3 * x:3 * x + 3] = colour

    def outline(self, x0, y0, x1, y1, colour):
        self.rectangle(x0, y0, x1, y0, colour)
        self.rectangle(x0, y1, x1, y1, colour)
        self.rectangle(x0, y0, x0, y1, colour)
        self.rectangle(x1, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.set(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), colour)

    # Text reads left to right, or bottom to top when turned.
    def text(self, x, y, text, colour, turned=False, halo=None):
        dots = []
        for position, character in enumerate(text):
            rows = GLYPHS.get(character, GLYPHS[" "]).split("|")
            for row, line in enumerate(rows):
                for column, mark in enumerate(line):
                    if mark == "#":
                        along = position * ADVANCE + column
                        if turned:
                            dots.append((x + row, y - along))
                        else:
                            dots.append((x + along, y + row))
        if halo:
            for dot_x, dot_y in dots:
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        self.set(dot_x + dx, dot_y + dy, halo)
        for dot_x, dot_y in dots:
            self.set(dot_x, dot_y, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def read_layout(path):
    layout = {"cells": [], "spares": [], "macros": [], "pins": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind == "units":
                layout["units"] = int(fields[1])
            elif kind in ("die", "core"):
                layout[kind] = tuple(int(value) for value in fields[1:5])
            elif kind == "cell" and fields[3] == "spare":
                layout["spares"].append((fields[1], tuple(int(value) for value in fields[4:8])))
            elif kind == "cell":
                layout["cells"].append((fields[3], tuple(int(value) for value in fields[4:8])))
            elif kind == "macro":
                layout["macros"].append((fields[1], fields[3], tuple(int(value) for value in fields[4:8])))
            elif kind == "pin":
                layout["pins"].append((fields[1], tuple(int(value) for value in fields[2:6])))
    return layout


# Label of each macro, from its instance name. Stacked register files of one unit share a label.
def macro_label(name):
    match = re.search(r"u_l2_tlb\.g_way\[(\d)\](\.g_bank\[(\d)\])?", name)
    if match and match.group(3) is not None:
        return name, ["L2 TLB", "way " + match.group(1), "bank " + match.group(3)]
    if match:
        return name, ["L2 TLB", "way " + match.group(1)]
    match = re.search(r"u_walk_cache\.g_way\[(\d)\]\.u_(tag|data)", name)
    if match:
        return name, ["walk", "cache", "way " + match.group(1), match.group(2)]
    if "u_fault_buffer" in name:
        return "fault buffer", ["fault buffer"]
    if "u_miss_queue" in name:
        return "miss queue", ["miss queue"]
    return name, [name.split(".")[-2]]


def blend(colour, weight, background):
    return tuple(round(background[i] + (colour[i] - background[i]) * weight) for i in range(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="instance, macro and pin listing of the floorplan script")
    parser.add_argument("picture")
    parser.add_argument("--die-width", type=int, default=450, help="die width in pixels")
    arguments = parser.parse_args()

    layout = read_layout(arguments.layout)
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    scale = arguments.die_width / (die_x1 - die_x0)
    margin = 12
    die_width = arguments.die_width
    die_height = round((die_y1 - die_y0) * scale)
    legend_x = margin + die_width + margin + 6
    width = legend_x + 150
    height = die_height + 2 * margin
    picture = Picture(width, height)

    def to_x(value):
        return margin + (value - die_x0) * scale

    def to_y(value):
        return margin + (die_y1 - value) * scale

    # CELL AREA PER PIXEL AND UNIT
    # Each cell is spread over one more pixel row and half a column each side, so that the
    # standard-cell rows, shorter than a pixel, give no stripes.
    count = len(UNITS)
    area = array("d", bytes(8 * die_width * die_height * count))
    unassigned = 0
    for unit, (x0, y0, x1, y1) in layout["cells"]:
        if unit not in UNIT_INDEX:
            unassigned += 1
            continue
        index = UNIT_INDEX[unit]
        left = (x0 - die_x0) * scale - 0.5
        right = (x1 - die_x0) * scale + 0.5
        top = (die_y1 - y1) * scale - 1.0
        bottom = (die_y1 - y0) * scale + 1.0
        density = (x1 - x0) * (y1 - y0) * scale * scale / ((right - left) * (bottom - top))
        for row in range(max(0, int(top)), min(die_height, int(bottom) + 1)):
            height_part = min(bottom, row + 1) - max(top, row)
            if height_part <= 0:
                continue
            for column in range(max(0, int(left)), min(die_width, int(right) + 1)):
                width_part = min(right, column + 1) - max(left, column)
                if width_part > 0:
                    area[(row * die_width + column) * count + index] += width_part * height_part * density

    # Each pixel takes the colour of the unit with the most area in it, deeper where cells are dense.
    core_x0, core_y0, core_x1, core_y1 = layout["core"]
    core_left, core_right = round(to_x(core_x0)), round(to_x(core_x1)) - 1
    core_top, core_bottom = round(to_y(core_y1)), round(to_y(core_y0)) - 1
    picture.rectangle(core_left, core_top, core_right, core_bottom, CORE)
    for row in range(die_height):
        for column in range(die_width):
            base = (row * die_width + column) * count
            shares = area[base:base + count]
            total = sum(shares)
            if total <= 0:
                continue
            dominant = max(range(count), key=shares.__getitem__)
            weight = min(1.0, 0.45 + 0.9 * total)
            picture.set(margin + column, margin + row, blend(UNITS[dominant][2], weight, CORE))

    # SPARE CLUSTERS
    # A cluster is drawn as one outlined box over its cells, at least three pixels a side.
    clusters = {}
    for name, (x0, y0, x1, y1) in layout["spares"]:
        match = re.match(r"spare_(.+)_[A-Z][A-Za-z0-9]*_\d+$", name)
        if not match:
            raise SystemExit("floorplan_picture: spare cell %s has no cluster in its name" % name)
        box = clusters.get(match.group(1), (x0, y0, x1, y1))
        clusters[match.group(1)] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    for x0, y0, x1, y1 in clusters.values():
        left, right = round(to_x(x0)), round(to_x(x1))
        top, bottom = round(to_y(y1)), round(to_y(y0))
        right, bottom = max(right, left + 2), max(bottom, top + 2)
        picture.rectangle(left, top, right, bottom, WHITE)
        picture.outline(left, top, right, bottom, INK)

    # MACROS
    groups = {}
    for name, unit, (x0, y0, x1, y1) in layout["macros"]:
        left, right = round(to_x(x0)), round(to_x(x1)) - 1
        top, bottom = round(to_y(y1)), round(to_y(y0)) - 1
        tint = blend(UNITS[UNIT_INDEX[unit]][2] if unit in UNIT_INDEX else INK, 0.22, WHITE)
        picture.rectangle(left, top, right, bottom, tint)
        picture.outline(left, top, right, bottom, INK)
        key, lines = macro_label(name)
        box = groups.get(key, (left, top, right, bottom, lines, tint))
        groups[key] = (min(left, box[0]), min(top, box[1]), max(right, box[2]), max(bottom, box[3]), lines, tint)

    blocked = []
    macro_boxes = []
    for left, top, right, bottom, lines, tint in groups.values():
        macro_boxes.append((left, top, right, bottom))
        blocked.append((left - 2, top - 2, right + 2, bottom + 2))
        longest = max(text_width(line) for line in lines)
        block = len(lines) * LINE - 2
        if longest <= right - left - 4:
            y = (top + bottom - block) // 2 + 1
            for line in lines:
                picture.text((left + right - text_width(line)) // 2 + 1, y, line, INK, halo=tint)
                y += LINE
        else:
            x = (left + right - block) // 2 + 1
            for line in lines:
                picture.text(x, (top + bottom + text_width(line)) // 2, line, INK, turned=True, halo=tint)
                x += LINE

    # UNIT LABELS
    # Each unit's name goes where its cells outnumber all others the most, clear of the macros
    # and of the labels already placed.
    def prefix_sums(values):
        sums = [[0.0] * (die_width + 1) for _ in range(die_height + 1)]
        for row in range(die_height):
            running = 0.0
            above = sums[row]
            current = sums[row + 1]
            for column in range(die_width):
                running += values(row, column)
                current[column + 1] = above[column + 1] + running
        return sums

    def window(sums, x, y, w, h):
        return sums[y + h][x + w] - sums[y][x + w] - sums[y + h][x] + sums[y][x]

    total_sums = prefix_sums(lambda row, column: sum(area[(row * die_width + column) * count:
                                                          (row * die_width + column + 1) * count]))
    pad = 6
    pending = []
    for key, label, colour in UNITS:
        if key == "clock":
            continue
        index = UNIT_INDEX[key]
        unit_sums = prefix_sums(lambda row, column: area[(row * die_width + column) * count + index])
        length = text_width(label) + 2
        best = None
        for turned, w, h in ((False, length, GLYPH_HEIGHT + 1), (True, GLYPH_HEIGHT + 1, length)):
            for y in range(0, die_height - h, 2):
                for x in range(0, die_width - w, 2):
                    left, top = margin + x, margin + y
                    if any(left <= b_right and b_left <= left + w and top <= b_bottom and b_top <= top + h
                           for b_left, b_top, b_right, b_bottom in blocked):
                        continue
                    x0, y0 = max(0, x - pad), max(0, y - pad)
                    x1, y1 = min(die_width, x + w + pad), min(die_height, y + h + pad)
                    own = window(unit_sums, x0, y0, x1 - x0, y1 - y0)
                    score = (2 * own - window(total_sums, x0, y0, x1 - x0, y1 - y0)) / ((x1 - x0) * (y1 - y0))
                    if turned:
                        score *= 0.8
                    if best is None or score > best[0]:
                        best = (score, turned, left, top, w, h)
        if best is None or best[0] < 0.2:
            pending.append((label, unit_sums))
            continue
        _, turned, left, top, w, h = best
        if turned:
            picture.text(left + 1, top + h - 2, label, INK, turned=True, halo=WHITE)
        else:
            picture.text(left + 1, top + 1, label, INK, halo=WHITE)
        blocked.append((left - 3, top - 3, left + w + 3, top + h + 3))

    # Units too small for a label of their own are named near their densest spot, with a leader
    # line, where the label hides fewest cells.
    spot = 8
    for label, unit_sums in pending:
        target = max(((window(unit_sums, x, y, spot, spot), x, y)
                      for y in range(0, die_height - spot, 2) for x in range(0, die_width - spot, 2)))
        target_x, target_y = margin + target[1] + spot // 2, margin + target[2] + spot // 2
        w, h = text_width(label) + 2, GLYPH_HEIGHT + 1
        best = None
        for y in range(0, die_height - h, 2):
            for x in range(0, die_width - w, 2):
                left, top = margin + x, margin + y
                if any(left <= b_right and b_left <= left + w and top <= b_bottom and b_top <= top + h
                       for b_left, b_top, b_right, b_bottom in blocked):
                    continue
                near_x = min(max(target_x, left), left + w)
                near_y = min(max(target_y, top), top + h)
                distance = ((near_x - target_x) ** 2 + (near_y - target_y) ** 2) ** 0.5
                cost = distance + 80 * window(total_sums, x, y, w, h) / (w * h)
                if distance < 8 or (best is not None and cost >= best[0]):
                    continue
                steps = int(distance)
                crossing = False
                for step in range(steps + 1):
                    point_x = target_x + (near_x - target_x) * step / steps
                    point_y = target_y + (near_y - target_y) * step / steps
                    if any(m_left <= point_x <= m_right and m_top <= point_y <= m_bottom
                           for m_left, m_top, m_right, m_bottom in macro_boxes):
                        crossing = True
                        break
                if not crossing:
                    best = (cost, left, top, near_x, near_y)
        if best is None:
            print("no place for the label of %s" % label)
            continue
        _, left, top, near_x, near_y = best
        picture.line(target_x, target_y, near_x, near_y, INK)
        picture.text(left + 1, top + 1, label, INK, halo=WHITE)
        blocked.append((left - 3, top - 3, left + w + 3, top + h + 3))

    # DIE AND PINS
    picture.outline(margin - 1, margin - 1, margin + die_width, margin + die_height, INK)
    tick = 7
    for name, (x0, y0, x1, y1) in layout["pins"]:
        group = next(index for index, (pattern, _, _) in enumerate(PINS) if re.match(pattern, name))
        colour = PINS[group][2]
        middle_x = round(to_x((x0 + x1) / 2))
        middle_y = round(to_y((y0 + y1) / 2))
        if x0 <= die_x0:
            picture.rectangle(margin - 1 - tick, middle_y, margin - 2, middle_y, colour)
        elif x1 >= die_x1:
            picture.rectangle(margin + die_width + 1, middle_y, margin + die_width + tick, middle_y, colour)
        elif y0 <= die_y0:
            picture.rectangle(middle_x, margin + die_height + 1, middle_x, margin + die_height + tick, colour)
        else:
            picture.rectangle(middle_x, margin - 1 - tick, middle_x, margin - 2, colour)

    # LEGEND
    y = margin
    picture.text(legend_x, y, "Cells by unit", INK)
    y += LINE + 4
    for key, label, colour in UNITS:
        picture.rectangle(legend_x, y, legend_x + 10, y + 6, colour)
        picture.text(legend_x + 15, y, label, INK)
        y += LINE + 2
    picture.rectangle(legend_x + 3, y, legend_x + 7, y + 6, WHITE)
    picture.outline(legend_x + 3, y, legend_x + 7, y + 6, INK)
    picture.text(legend_x + 15, y, "spare cluster", INK)
    y += LINE + 2
    y += 8
    picture.text(legend_x, y, "Pins", INK)
    y += LINE + 4
    for _, label, colour in PINS:
        picture.rectangle(legend_x, y + 2, legend_x + 10, y + 4, colour)
        picture.text(legend_x + 15, y, label, INK)
        y += LINE + 2

    y += 8
    bar = round(50 * layout["units"] * scale)
    picture.rectangle(legend_x, y + 3, legend_x + bar, y + 4, INK)
    picture.rectangle(legend_x, y, legend_x, y + 7, INK)
    picture.rectangle(legend_x + bar, y, legend_x + bar, y + 7, INK)
    picture.text(legend_x, y + 10, "50 um", INK)

    picture.write(arguments.picture)
    print("%s: %d x %d px, %.3f px/um, %d cells, %d without a unit, %d spare cells in %d clusters, %d pins"
          % (arguments.picture, width, height, scale * layout["units"], len(layout["cells"]),
             unassigned, len(layout["spares"]), len(clusters), len(layout["pins"])))


if __name__ == "__main__":
    main()
