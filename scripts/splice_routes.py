#!/usr/bin/env python3
"""Splice the routes of the nets that a metal-only ECO touched into its edited DEF.

The scratch DEF holds every other net as a special net, so only the touched nets' entries are
taken from it. A net routed again whole must have the edited DEF's connections there. A branch
(a net that only gained pins and kept its wire) joins only its nearest old pin and its new ones
in the scratch DEF, and its new shapes are added to the edited DEF's route. Every other entry is
kept as the edited DEF has it, and the VIAS sections must match.
"""
import argparse
import re
import sys


STATEMENT = re.compile(r'^(?P<head>\s*(?:\+ ROUTED|NEW)\s+)(?P<layer>M\d+)\s+(?P<body>.*)$')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)((?:\s+-?\d+)?)\s*\)')


def parse_statement(line):
    """layer, points, the rest (a via or a patch) of a route statement, or None for other forms"""
    m = STATEMENT.match(line.rstrip().rstrip(';').rstrip())
    if not m:
        return None
    body = m.group('body')
    points, x, y, end = [], None, None, 0
    for p in POINT.finditer(body):
        if p.start() != end and body[end:p.start()].strip():
            break
        if p.group(3).strip():
            return None                      # an extension value: left as it is
        x = x if p.group(1) == '*' else int(p.group(1))
        y = y if p.group(2) == '*' else int(p.group(2))
        points.append((x, y))
        end = p.end()
    return m.group('layer'), points, body[end:].strip()


def on_segment(point, a, b):
    (x, y), (x1, y1), (x2, y2) = point, a, b
    if x1 == x2 == x:
        return min(y1, y2) <= y <= max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) <= x <= max(x1, x2)
    return False


def join_branch(old, new):
    """A branch's new statements, without those that only draw over the old wire again, and the
    old statements split wherever a new wire or via lands inside an old segment, so that the
    branch meets the old wire at a shared point, as a wire graph needs."""
    old_segments = []
    for line in old:
        parsed = parse_statement(line)
        if parsed and len(parsed[1]) == 2 and not parsed[2]:
            old_segments.append((parsed[0], parsed[1][0], parsed[1][1]))
    landing, kept = set(), []
    for line in new:
        parsed = parse_statement(line)
        if parsed is None:
            kept.append(line)
            continue
        layer, points, rest = parsed
        if len(points) >= 2 and not rest and any(
                seg_layer == layer and all(on_segment(p, a, b) for p in points)
                for seg_layer, a, b in old_segments):
            continue
        kept.append(line)
        for point in points:
            landing.add((layer, point))
        via = re.match(r'VIA(\d)(\d)', rest)
        if via and points:
            landing.add(('M' + via.group(1), points[-1]))
            landing.add(('M' + via.group(2), points[-1]))
    joined = []
    for line in old:
        parsed = parse_statement(line)
        if not parsed or len(parsed[1]) != 2 or parsed[2]:
            joined.append(line)
            continue
        layer, (a, b) = parsed[0], parsed[1]
        cuts = sorted({p for l, p in landing if l == layer and on_segment(p, a, b) and p not in (a, b)},
                      key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
        if not cuts:
            joined.append(line)
            continue
        head = STATEMENT.match(line).group('head')
        ends = [a] + cuts + [b]
        for i, (p, q) in enumerate(zip(ends, ends[1:])):
            prefix = head if i == 0 else ' ' * (len(head) - len(head.lstrip())) + 'NEW '
            joined.append(f'{prefix}{layer} ( {p[0]} {p[1]} ) ( {q[0]} {q[1]} )')
    return joined, kept


def sections(lines):
    """Index of the first and last line of the NETS and VIAS sections"""
    found = {}
    for i, line in enumerate(lines):
        m = re.match(r'^(NETS|VIAS|END NETS|END VIAS)\b', line)
        if m:
            found[m.group(1)] = i
    for key in ('NETS', 'END NETS', 'VIAS', 'END VIAS'):
        if key not in found:
            sys.exit(f'splice: no {key} line')
    return found


def net_entries(lines, start, end):
    """name -> (first line, last line) of each entry of a NETS section"""
    entries = {}
    i = start + 1
    while i < end:
        m = re.match(r'^\s*- (\S+)', lines[i])
        if not m:
            sys.exit(f'splice: unparsed line {i + 1}: {lines[i][:60]}')
        j = i
        while not lines[j].rstrip().endswith(';'):
            j += 1
        entries[m.group(1)] = (i, j)
        i = j + 1
    return entries


def connections(lines, span):
    head = ' '.join(lines[span[0]:span[1] + 1])
    head = re.split(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)', head)[0]
    return sorted(re.findall(r'\( (\S+ \S+) \)', head))


def router_violations(report, left):
    """Stop on any router violation but those between a branch's old wire and its own old pins,
    which the scratch session had left out of the net, so that they are not seen as its pins."""
    pins = []
    for line in open(left).read().split('\n'):
        words = line.split()
        if len(words) == 6:
            pins.append((words[0], *[int(w) / 1000 for w in words[2:]]))
        elif words:
            sys.exit(f'splice: unparsed line in {left}: {line}')
    text = open(report).read()
    entries = re.findall(r'violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - '
                         r'\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)', text)
    if text.count('violation type') != len(entries):
        sys.exit(f'splice: {text.count("violation type") - len(entries)} unparsed entries in {report}')
    real, known = [], 0
    for kind, sources, *box, layer in entries:
        x1, y1, x2, y2 = map(float, box)
        names = {s.split(':', 1)[1] for s in sources.split() if s.startswith('net:')}
        near = any(net in names and x1 <= px2 + 0.2 and x2 >= px1 - 0.2 and y1 <= py2 + 0.2 and y2 >= py1 - 0.2
                   for net, px1, py1, px2, py2 in pins)
        if near:
            known += 1
        else:
            real.append(f'{kind} {sources} ({x1}, {y1}) on {layer}')
    print(f'splice: {len(entries)} router violations, {known} of them at old pins left out of a branch')
    if real:
        print('\n'.join(real[:20]))
        sys.exit(f'splice: {len(real)} router violations elsewhere')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('edited')
    parser.add_argument('scratch')
    parser.add_argument('nets')
    parser.add_argument('branches')
    parser.add_argument('out')
    parser.add_argument('--drc', required=True, help="the router's violation report")
    parser.add_argument('--left', required=True, help='old pins that the scratch session left out')
    args = parser.parse_args()
    router_violations(args.drc, args.left)
    names = [n for n in open(args.nets).read().split() if n]
    edited = open(args.edited).read().split('\n')
    scratch = open(args.scratch).read().split('\n')
    es, ss = sections(edited), sections(scratch)
    if edited[es['VIAS']:es['END VIAS']] != scratch[ss['VIAS']:ss['END VIAS']]:
        sys.exit('splice: the router wrote vias that the edited DEF does not define')
    e_nets = net_entries(edited, es['NETS'], es['END NETS'])
    s_nets = net_entries(scratch, ss['NETS'], ss['END NETS'])
    branches = {}
    for line in open(args.branches).read().split('\n'):
        if line.strip():
            words = line.split()
            branches[words[0]] = words[1:]
    replace = {}
    for name in names:
        if name not in e_nets or name not in s_nets:
            sys.exit(f'splice: net {name} missing from a DEF')
        old = connections(edited, e_nets[name])
        new = connections(scratch, s_nets[name])
        span = s_nets[name]
        routed = scratch[span[0]:span[1] + 1]
        if not any('+ ROUTED' in line for line in routed):
            sys.exit(f'splice: net {name} was not routed')
        if name in branches:
            new = [pin for pin in new if not pin.startswith('PIN eco_branch_')]
            if not set(new) <= set(old) or len(new) != len(branches[name]) - 1:
                sys.exit(f'splice: branch of {name} has other pins in the scratch DEF')
            kept = edited[e_nets[name][0]:e_nets[name][1] + 1]
            if not any('+ ROUTED' in line for line in kept):
                sys.exit(f'splice: branch net {name} has no route in the edited DEF')
            start = next(i for i, line in enumerate(routed) if '+ ROUTED' in line)
            shapes = [line.replace('+ ROUTED', 'NEW', 1) if i == start else line
                      for i, line in enumerate(routed) if i >= start]
            shapes = [line.rstrip().rstrip(';').rstrip() for line in shapes]
            shapes = [line for line in shapes if line.strip()]
            first = next(i for i, line in enumerate(kept) if '+ ROUTED' in line)
            wire = [line.rstrip().rstrip(';').rstrip() for line in kept[first:]]
            wire, shapes = join_branch(wire, shapes)
            entry = kept[:first] + wire + shapes + ['      ;']
        else:
            if old != new:
                sys.exit(f'splice: net {name} has other pins in the scratch DEF')
            entry = routed
        replace[e_nets[name][0]] = (e_nets[name][1], entry)
    out = []
    i = 0
    while i < len(edited):
        if i in replace:
            last, entry = replace[i]
            out.extend(entry)
            i = last + 1
        else:
            out.append(edited[i])
            i += 1
    open(args.out, 'w').write('\n'.join(out))
    print(f'splice: {len(replace)} routed nets taken into {args.out}')


if __name__ == '__main__':
    main()
