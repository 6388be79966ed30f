#!/usr/bin/env python3
"""Compares the pins of two abstracts of the same block in different outlines: names, directions,
uses, layers, the edge each pin stands on and the order of the pins along each edge. Positions
themselves may differ. Exits 1 on any difference."""
import argparse
import sys

from read_views import ReadError, read_lef

EDGE_UM = 0.5


def edge_of(shapes, width, height):
    xs = [(rect[0] + rect[2]) / 2 for _, rect in shapes]
    ys = [(rect[1] + rect[3]) / 2 for _, rect in shapes]
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    if x <= EDGE_UM:
        return "west", y
    if x >= width - EDGE_UM:
        return "east", y
    if y <= EDGE_UM:
        return "south", x
    if y >= height - EDGE_UM:
        return "north", x
    return "inside", x + y


def describe(path):
    width, height, pins = read_lef(path)
    table = {}
    edges = {}
    for name, pin in pins.items():
        # Supply pins are the grid's straps over the block, not edge pins
        if pin["use"].upper() in ("POWER", "GROUND"):
            table[name] = (pin["direction"], pin["use"], tuple(sorted({layer for layer, _ in pin["shapes"]})), "grid")
            continue
        edge, position = edge_of(pin["shapes"], width, height)
        layers = tuple(sorted({layer for layer, _ in pin["shapes"]}))
        table[name] = (pin["direction"], pin["use"], layers, edge)
        edges.setdefault(edge, []).append((position, name))
    order = {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}
    return width, height, table, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("derivative")
    args = parser.parse_args()
    try:
        base_width, base_height, base, base_order = describe(args.base)
        width, height, pins, order = describe(args.derivative)
    except (OSError, ReadError) as error:
        print(f"compare-lef: {error}: FAIL")
        return 1

    print(f"compare-lef: {args.base} {base_width:g} x {base_height:g} um, {len(base)} pins; "
          f"{args.derivative} {width:g} x {height:g} um, {len(pins)} pins")
    faults = []
    for name in sorted(set(base) - set(pins)):
        faults.append(f"{name} missing")
    for name in sorted(set(pins) - set(base)):
        faults.append(f"{name} added")
    fields = ("direction", "use", "layers", "edge")
    for name in sorted(set(base) & set(pins)):
        for field, before, after in zip(fields, base[name], pins[name]):
            if before != after:
                faults.append(f"{name} {field} {before} against {after}")
    if "inside" in order:
        faults.append(f"{len(order['inside'])} pins off the edges")
    # Order along an edge: within each interface (the name up to its first underscore) the pins
    # keep the base's order, and the interfaces follow one another in the base's order by their
    # middle pin. Where two interfaces share a stretch, their interleaving may change.
    for edge in ("west", "east", "north", "south"):
        before = [name for name in base_order.get(edge, []) if name in pins]
        after = [name for name in order.get(edge, []) if name in base]
        groups_before, groups_after = {}, {}
        for name in before:
            groups_before.setdefault(name.split("_")[0], []).append(name)
        for name in after:
            groups_after.setdefault(name.split("_")[0], []).append(name)
        for group, names in groups_before.items():
            if groups_after.get(group) != names:
                other = groups_after.get(group, [])
                first = next(index for index, (a, b) in enumerate(zip(names + [None], other + [None])) if a != b)
                faults.append(f"{edge} {group} order differs at place {first}: {names[first:first + 2]} against {other[first:first + 2]}")

        def sequence(names, groups):
            middle = {group: names.index(members[len(members) // 2]) for group, members in groups.items()}
            return sorted(groups, key=middle.get)

        if sequence(before, groups_before) != sequence(after, groups_after):
            faults.append(f"{edge} interfaces in order {sequence(after, groups_after)} against {sequence(before, groups_before)}")
        mixed = sum(1 for a, b in zip(before, after) if a != b)
        print(f"  {edge}: {len(after)} pins, {len(groups_after)} interfaces in the base's order"
              f"{f', {mixed} places where interleaved interfaces differ' if mixed else ''}")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"compare-lef: {len(faults)} differences: FAIL")
        return 1
    print("compare-lef: same pins, directions, uses, layers and edges, and each edge's interfaces and pins in the base's order: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
