#!/usr/bin/env python3
"""The plan of a metal-only ECO from its spare mapping and the base's final DEF: each spare used,
its cluster and place, the spares used by type and cluster against those of the clusters in
reach, and each net's reach (half the perimeter of its pins' cells). With the ECO's final DEF
the routed length of each net that the ECO touched is added.
"""
import argparse
import collections
import re
import sys


def read_mapping(path):
    text = '\n'.join(line for line in open(path).read().split('\n') if not line.strip().startswith('#'))
    cells = re.search(r'cells\s*\{(.*?)\n\}', text, re.S)
    rewire = re.search(r'rewire\s*\{(.*?)\n\}', text, re.S)
    if not cells or not rewire:
        sys.exit(f'spare plan: {path} has no cells or rewire')
    used = {}
    for name, pins in re.findall(r'^\s*(\S+)\s*\{([^}]*)\}', cells.group(1), re.M):
        words = pins.split()
        used[name] = dict(zip(words[0::2], words[1::2]))
    moved = {}
    for name, pins in re.findall(r'^\s*\{?([^\s{}]+)\}?\s*\{([^}]*)\}', rewire.group(1), re.M):
        words = pins.split()
        moved[name] = dict(zip(words[0::2], words[1::2]))
    return used, moved


def read_def(path):
    places, nets, units = {}, {}, 1000
    section, current = None, None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        m = re.match(r'^(COMPONENTS|NETS) ', line)
        if m:
            section = m.group(1)
            continue
        if line.startswith('END '):
            section = None
            continue
        if section == 'COMPONENTS':
            m = re.match(r'\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)', line)
            if m:
                places[m.group(1).replace('\\', '')] = (m.group(2), int(m.group(3)) / units, int(m.group(4)) / units)
        elif section == 'NETS':
            m = re.match(r'\s*- (\S+)', line)
            if m:
                current = m.group(1)
                nets[current] = [line]
            elif current:
                nets[current].append(line)
    return places, nets, units


def routed_length(entry, units):
    total = 0
    for part in re.split(r'\+ ROUTED|\bNEW\b', ' '.join(entry))[1:]:
        points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', part)
        x, y = None, None
        for px, py in points:
            nx = x if px == '*' else int(px)
            ny = y if py == '*' else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total / units


def pins_of(entry):
    head = re.split(r'\+ (ROUTED|USE)', ' '.join(entry))[0]
    return [p.split()[0].replace('\\', '') for p in re.findall(r'\( (\S+ \S+) \)', head) if not p.startswith('PIN')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mapping')
    parser.add_argument('base_def')
    parser.add_argument('--eco-def')
    parser.add_argument('--reach', type=float, default=20.0, help='um from a used cluster to count others in reach')
    args = parser.parse_args()
    used, moved = read_mapping(args.mapping)
    places, base_nets, units = read_def(args.base_def)
    eco_nets = read_def(args.eco_def)[1] if args.eco_def else {}

    print('Spares used')
    print(f'{"spare":32s} {"cell":9s} {"place (um)":16s} output')
    cluster_of = lambda name: re.match(r'spare_(.*)_[A-Za-z0-9]+_\d+$', name).group(1)
    for name, pins in used.items():
        if name not in places:
            sys.exit(f'spare plan: no {name} in the base')
        master, x, y = places[name]
        out = pins.get('Y') or pins.get('QN') or '-'
        print(f'{name:32s} {master.split("_")[0]:9s} ({x:6.2f}, {y:6.2f}) {out}')

    # Use against what the clusters hold
    spares = collections.defaultdict(collections.Counter)
    origin = {}
    for name, (master, x, y) in places.items():
        m = re.match(r'spare_(.*)_([A-Za-z0-9]+)_\d+$', name)
        if m:
            spares[m.group(1)][m.group(2)] += 1
            origin.setdefault(m.group(1), (x, y))
    use = collections.defaultdict(collections.Counter)
    for name in used:
        m = re.match(r'spare_(.*)_([A-Za-z0-9]+)_\d+$', name)
        use[m.group(1)][m.group(2)] += 1
    kinds = sorted({k for c in spares.values() for k in c}, key=lambda k: (k.startswith('TIE'), k))
    print('\nUse by cluster (used of held)')
    print(f'{"cluster":16s} ' + ' '.join(f'{k[:7]:>7s}' for k in kinds))
    for cluster in sorted(use):
        print(f'{cluster:16s} ' + ' '.join(f'{use[cluster][k]:>3d} of {spares[cluster][k]:<1d}' for k in kinds))
    reach = {c for c, (x, y) in origin.items()
             if any(abs(x - origin[u][0]) + abs(y - origin[u][1]) <= args.reach * 2 for u in use)}
    reach |= {c for c in origin if c.startswith('channel1_')}
    total = collections.Counter()
    for cluster in reach:
        total.update(spares[cluster])
    used_total = collections.Counter()
    for c in use.values():
        used_total.update(c)
    print(f'\nIn reach: {len(reach)} clusters ({", ".join(sorted(reach))})')
    print('Used of held in reach: ' + ', '.join(f'{k} {used_total[k]} of {total[k]}' for k in kinds if total[k]))

    # Nets
    touched = set()
    for pins in list(used.values()) + list(moved.values()):
        touched.update(pins.values())
    print(f'\nNets ({len(touched)} named by the mapping; tie nets of used clusters and scan nets that lose a pin are extra)')
    print(f'{"net":24s} {"pins":>4s} {"reach um":>8s} {"base um":>8s} {"ECO um":>8s}')
    for net in sorted(touched):
        entry = eco_nets.get(net) or base_nets.get(net)
        pins = pins_of(entry) if entry else []
        for inst, pinmap in list(used.items()) + list(moved.items()):
            if net in pinmap.values() and inst not in pins:
                pins.append(inst)
        xs = [places[p][1] for p in pins if p in places]
        ys = [places[p][2] for p in pins if p in places]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0
        base = f'{routed_length(base_nets[net], units):8.1f}' if net in base_nets else f'{"-":>8s}'
        routed = f'{routed_length(eco_nets[net], units):8.1f}' if net in eco_nets else f'{"-":>8s}'
        print(f'{net:24s} {len(pins):4d} {span:8.1f} {base} {routed}')


if __name__ == '__main__':
    main()
