#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
import tomllib
from pathlib import Path

# PACKAGE BUMPS
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"
NETS = ("VDD", "VSS")                     # VDD where i + j is even

WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


def fail(message):
    print(f"bump_sources: {message}", file=sys.stderr)
    sys.exit(1)


# DEF READING
def read_def(path):
    units = None
    die = None
    section = []
    in_section = False
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if in_section:
                    if fields[:2] == ["END", "SPECIALNETS"]:
                        break
                    section.append(line)
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    die = read_die_area(path, line)
                elif fields[0] == "SPECIALNETS":
                    in_section = True
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except (IndexError, ValueError):
        fail(f"{path}: unreadable UNITS or DIEAREA line")

    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        fail(f"{path}: no DIEAREA")
    return units, die, "".join(section)


def read_die_area(path, line):
    numbers = [int(value) for value in re.findall(r"-?[\d.]+", line)]
    xs, ys = sorted(set(numbers[0::2])), sorted(set(numbers[1::2]))
    if len(numbers) not in (4, 8) or len(xs) != 2 or len(ys) != 2:
        fail(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
    return xs[0], ys[0], xs[1], ys[1]


def read_straps(path, text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    straps = {}
    net = None
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                net = None
                index += 1
            elif token == "-" and net is None:
                net = tokens[index + 1]
                index += 2
            elif net is not None and token in WIRE_STARTS and (token == "NEW" or tokens[index - 1] == "+"):
                index, layer, points = read_wire(tokens, index)
                if layer == LAYER:
                    straps.setdefault(net, []).extend(segments(points))
            else:
                index += 1
    except (IndexError, ValueError):
        fail(f"{path}: SPECIALNETS is cut off or malformed")
    return {net: merge(pieces) for net, pieces in straps.items()}


def read_wire(tokens, index):
    index += 2 if tokens[index] == "SHIELD" else 1
    layer = tokens[index]
    index += 2
    while tokens[index] == "+" and tokens[index + 1] in WIRE_OPTIONS:
        index += 3

    points = []
    while tokens[index] not in ("NEW", "+", ";"):
        if tokens[index] == "(":
            x, y = tokens[index + 1:index + 3]
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
            index = tokens.index(")", index) + 1
        elif tokens[index] == "MASK":
            index += 2
        else:
            index += 1
    return index, layer, points


def segments(points):
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if (x1 == x2) != (y1 == y2):
            yield min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def merge(pieces):
    # Pieces of one strap that touch are joined, so that a pad over the joint gives one point.
    merged = []
    for x1, y1, x2, y2 in sorted(pieces, key=lambda p: (0, p[0], p[1]) if p[0] == p[2] else (1, p[1], p[0])):
        if merged:
            a1, b1, a2, b2 = merged[-1]
            vertical = x1 == x2 == a1 == a2 and y1 <= b2
            horizontal = y1 == y2 == b1 == b2 and x1 <= a2
            if vertical or horizontal:
                merged[-1] = (a1, b1, max(a2, x2), max(b2, y2))
                continue
        merged.append((x1, y1, x2, y2))
    return merged


# SOURCE POINTS
# The point is the middle of the strap's centre line under the pad, which is the bump centre except
# at the die edge. A middle that falls between two grid points is rounded down.
def centre_under(strap, box):
    x1, y1, x2, y2 = strap
    left, bottom, right, top = box
    if x1 == x2:
        low, high = max(y1, bottom), min(y2, top)
        if left <= x1 <= right and low < high:
            return x1, (low + high) // 2
    else:
        low, high = max(x1, left), min(x2, right)
        if bottom <= y1 <= top and low < high:
            return (low + high) // 2, y1
    return None


def bump_sources(path):
    units, die, text = read_def(path)
    straps = read_straps(path, text)
    for net in NETS:
        if not straps.get(net):
            fail(f"{path}: no {LAYER} straps of {net} in SPECIALNETS")

    die_left, die_bottom, die_right, die_top = die
    pitch = round(BUMP_PITCH_UM * units)
    half_pad = round(PAD_UM * units / 2)
    sources = {net: [] for net in NETS}
    for i in range((die_right - die_left) // pitch + 1):
        for j in range((die_top - die_bottom) // pitch + 1):
            net = NETS[(i + j) % 2]
            x, y = die_left + i * pitch, die_bottom + j * pitch
            pad = (max(x - half_pad, die_left), max(y - half_pad, die_bottom),
                   min(x + half_pad, die_right), min(y + half_pad, die_top))
            points = sorted(filter(None, (centre_under(strap, pad) for strap in straps[net])))
            if not points:
                fail(f"{path}: the {net} bump at ({x / units:.3f}, {y / units:.3f}) um covers no {LAYER} strap of {net}")
            sources[net] += points
    return units, sources


# TOML LISTS
def format_list(net, points, units):
    lines = [f"sources.{net} = ["]
    lines += [f'    ["{LAYER}", {x / units:.3f}, {y / units:.3f}],' for x, y in points]
    return lines + ["]"]


def list_span(lines, net, path):
    starts = [index for index, line in enumerate(lines) if re.fullmatch(rf"sources\.{net}\s*=\s*\[\s*", line)]
    if len(starts) != 1:
        fail(f"{path}: expected one list 'sources.{net} = [' on a line of its own, found {len(starts)}")
    for end in range(starts[0] + 1, len(lines)):
        if lines[end].strip() == "]":
            return starts[0], end
    fail(f"{path}: sources.{net} has no closing ']' on a line of its own")


def committed_points(path, net, units):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    entries = table.get("power", {}).get("sources", {}).get(net)
    if entries is None:
        fail(f"{path}: no power.sources.{net}")
    points = []
    try:
        for layer, x, y in entries:
            if layer != LAYER:
                fail(f"{path}: a {net} source is on {layer}, not {LAYER}")
            points.append((round(x * units), round(y * units)))
    except (TypeError, ValueError):
        fail(f"{path}: power.sources.{net} is not a list of [layer, x, y]")
    return points


def update(path, sources, units):
    text = Path(path).read_text()
    lines = text.splitlines()
    for net in NETS:
        start, end = list_span(lines, net, path)
        lines[start:end + 1] = format_list(net, sources[net], units)
    if "\n".join(lines) + "\n" != text:
        Path(path).write_text("\n".join(lines) + "\n")
    for net in NETS:
        if committed_points(path, net, units) != sources[net]:
            fail(f"{path}: sources.{net} reads back different after the rewrite")
    print(f"bump-sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points in {path}")


def check(path, sources, units, def_path):
    differences = []
    for net in NETS:
        committed = format_list(net, committed_points(path, net, units), units)
        wanted = format_list(net, sources[net], units)
        differences += difflib.unified_diff(committed, wanted, f"{path} sources.{net}", f"{def_path}", lineterm="")
    if differences:
        print("\n".join(differences))
        print(f"check-bump-sources: {path} differs from {def_path}: FAIL")
        sys.exit(1)
    print(f"check-bump-sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points "
          f"match {def_path}: PASS")


def main():
    parser = argparse.ArgumentParser(description="Power source points under the package bumps, from a DEF")
    parser.add_argument("def_file", metavar="DEF")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--update", metavar="TOML", help="rewrite the two source lists in this file")
    action.add_argument("--check", metavar="TOML", help="fail when this file's source lists differ")
    arguments = parser.parse_args()

    units, sources = bump_sources(arguments.def_file)
    if arguments.update:
        update(arguments.update, sources, units)
    elif arguments.check:
        check(arguments.check, sources, units, arguments.def_file)
    else:
        for net in NETS:
            print("\n".join(format_list(net, sources[net], units)))


if __name__ == "__main__":
    main()
