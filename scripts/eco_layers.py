#!/usr/bin/env python3
"""Layers of the shapes that a metal-only ECO removed and added, from the base's and the ECO's
final DEFs: the route statements of the nets that it touched that are in one DEF and not the
other, by layer, and the count of other net entries and components that differ (which must be
none). A statement with one point and no via is a patch or an end, counted on its layer.
"""
import argparse
import re
import sys

VIA_CUT = re.compile(r'VIA(\d)(\d)')


def read_def(path):
    lines = open(path).read().split('\n')
    nets, comps, section, current = {}, {}, None, None
    for line in lines:
        if re.match(r'^(NETS|COMPONENTS) ', line):
            section = line.split()[0]
            continue
        if line.startswith('END '):
            section = None
            continue
        if section is None:
            continue
        m = re.match(r'^\s*- (\S+)', line)
        if m:
            current = m.group(1)
            (nets if section == 'NETS' else comps)[current] = [line]
        elif current is not None:
            (nets if section == 'NETS' else comps)[current].append(line)
    return nets, comps


def statements(entry):
    """The route statements of a net's entry, each on one layer and self-contained"""
    text = ' '.join(entry).rstrip().rstrip(';')
    parts = re.split(r'\+ ROUTED|\bNEW\b', text)[1:]
    return {' '.join(part.split()) for part in parts}


def layers(parts):
    """Metal and cut layers of a set of route statements; a via has metal on both its layers"""
    found = set()
    for part in parts:
        m = re.match(r'(M\d)', part)
        if m and re.search(r'\) \(', part) or (m and 'RECT' in part):
            found.add(m.group(1))
        for via in re.findall(r'\b(VIA\d\d\w*|\w+_VIA\w*)', part):
            cut = VIA_CUT.match(via)
            if cut:
                found.add('V' + cut.group(1))
                found.update({'M' + cut.group(1), 'M' + cut.group(2)})
            else:
                found.add(via)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('eco')
    parser.add_argument('nets')
    args = parser.parse_args()
    touched = set(open(args.nets).read().split())
    base_nets, base_comps = read_def(args.base)
    eco_nets, eco_comps = read_def(args.eco)
    removed, added = set(), set()
    for name in sorted(touched):
        before = statements(base_nets.get(name, []))
        after = statements(eco_nets.get(name, []))
        old = layers(before - after)
        new = layers(after - before)
        removed |= old
        added |= new
        print(f'{name:30s} removed {",".join(sorted(old)) or "-":24s} added {",".join(sorted(new)) or "-"}')
    other = [n for n in set(base_nets) | set(eco_nets) if n not in touched and base_nets.get(n) != eco_nets.get(n)]
    comps = [c for c in set(base_comps) | set(eco_comps) if base_comps.get(c) != eco_comps.get(c)]
    key = lambda s: (s[0], int(s[1:]) if s[1:].isdigit() else 99)
    print(f'removed shapes on: {" ".join(sorted(removed, key=key))}')
    print(f'added shapes on:   {" ".join(sorted(added, key=key))}')
    print(f'other nets that differ: {len(other)} {" ".join(sorted(other)[:10])}')
    print(f'components that differ: {len(comps)} {" ".join(sorted(comps)[:10])}')
    if other or comps:
        sys.exit(1)


if __name__ == '__main__':
    main()
