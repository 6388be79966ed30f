#!/usr/bin/env python3
"""The GDS layers in which two layouts of one block differ: the masks that a change makes again.

Both files must have the same top cell. Every cell below the top is compared shape by shape, and
the top cell by its own shapes and by its instances (cell, place, orientation). A layer differs
where a shape is in one file and not the other, directly in the top or in an instance that only
one file has. Layer names come from the kit's KLayout layer properties.
"""
import argparse
import re
import sys

import klayout.db as kdb


def layer_names(lyp):
    names = {}
    if lyp:
        text = open(lyp).read()
        for block in re.findall(r'<properties>(.*?)</properties>', text, re.S):
            name = re.search(r'<name>(.*?)</name>', block)
            source = re.search(r'<source>\s*(\d+)/(\d+)', block)
            if name and source:
                # "19   / 0     M1 drawing": the words after the numbers
                words = re.sub(r'^\s*\d+\s*/\s*\d+\s*', '', name.group(1)).split()
                if words:
                    names[(int(source.group(1)), int(source.group(2)))] = ' '.join(words)
    return names


def shapes(layout, cell, index):
    found = set()
    for shape in cell.shapes(index).each():
        found.add(str(shape))
    return found


def layers_of(layout):
    return {(info.layer, info.datatype): idx for idx, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('change')
    parser.add_argument('--tech', help='KLayout layer properties for the names')
    args = parser.parse_args()
    names = layer_names(args.tech)
    layouts = []
    for path in (args.base, args.change):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f'gds: top cells {tops[0].name} and {tops[1].name} differ')
    maps = [layers_of(layout) for layout in layouts]
    all_layers = sorted(set(maps[0]) | set(maps[1]))
    differ = {}

    def note(layer, why):
        differ.setdefault(layer, set()).add(why)

    # Cells below the top
    cells = [{c.name: c for c in layout.each_cell() if c.name != tops[0].name} for layout in layouts]
    for name in sorted(set(cells[0]) | set(cells[1])):
        if name not in cells[0] or name not in cells[1]:
            continue
        for layer in all_layers:
            a = shapes(layouts[0], cells[0][name], maps[0][layer]) if layer in maps[0] else set()
            b = shapes(layouts[1], cells[1][name], maps[1][layer]) if layer in maps[1] else set()
            if a != b:
                note(layer, f'cell {name}')

    # Instances of the top
    def instances(layout, top):
        found = {}
        for inst in top.each_inst():
            key = (inst.cell.name, str(inst.trans), inst.is_regular_array() and str(inst.a) or '',
                   inst.is_regular_array() and (inst.na, inst.nb) or '')
            found[key] = found.get(key, 0) + 1
        return found

    inst = [instances(layout, top) for layout, top in zip(layouts, tops)]
    changed_cells = {}
    for key in set(inst[0]) | set(inst[1]):
        if inst[0].get(key, 0) != inst[1].get(key, 0):
            changed_cells[key[0]] = changed_cells.get(key[0], 0) + 1
    for name, count in changed_cells.items():
        for side, layout in enumerate(layouts):
            cell = layout.cell(name)
            if cell is None:
                continue
            for layer, index in maps[side].items():
                if not cell.bbox_per_layer(index).empty():
                    note(layer, f'{count} instances of {name}')

    # Shapes of the top
    for layer in all_layers:
        a = shapes(layouts[0], tops[0], maps[0][layer]) if layer in maps[0] else set()
        b = shapes(layouts[1], tops[1], maps[1][layer]) if layer in maps[1] else set()
        if a != b:
            note(layer, f'{len(a - b)} shapes removed, {len(b - a)} added in the top')

    print(f'gds: {args.base} against {args.change}, {len(all_layers)} layers')
    for layer in all_layers:
        name = names.get(layer, '?')
        if layer in differ:
            print(f'differs {name:14s} {layer[0]}/{layer[1]}: {"; ".join(sorted(differ[layer]))}')
    label = lambda layer: f'{names.get(layer, "?")} ({layer[0]}/{layer[1]})'
    print(f'equal: {", ".join(label(layer) for layer in all_layers if layer not in differ)}')
    print(f'masks to make again: {", ".join(label(layer) for layer in all_layers if layer in differ) or "none"}')


if __name__ == '__main__':
    main()
