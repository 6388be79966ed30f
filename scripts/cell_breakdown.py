#!/usr/bin/env python3
"""Count a flat netlist's cells by unit and by the step of the flow that added them."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
FLOP = re.compile(r"^(SDFH|DFFHQN)")
GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")

# STEPS BY NAME
# The flow's own cells carry its naming: port buffers, repair buffers, hold buffers and the tree.
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts_|delaybuf_)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_length|place|load_slew|gate_sizing)\d*")),
    ("ties", re.compile(r"^(TIE|tie)")),
]


def fail(message):
    print(f"cell_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("spare_"):
        return "spare"
    parts = name.split(".")
    if parts[0].startswith("u_port"):
        return f"{parts[0]}.u_micro_tlb" if len(parts) > 2 and parts[1] == "u_micro_tlb" else parts[0]
    if parts[0] == "u_miss_path" and len(parts) > 2:
        second = re.sub(r"\[\d+\]$", "[*]", parts[1])
        return f"u_miss_path.{second}"
    if len(parts) > 1:
        return parts[0]
    return None


def group_of(unit):
    if unit is None:
        return "unassigned"
    if unit == "spare":
        return "spare cells"
    if re.match(r"u_port\d\.u_micro_tlb$", unit):
        return "micro-TLBs"
    if unit.startswith("u_port"):
        return "ports without micro-TLBs"
    if unit.startswith("u_miss_path"):
        return "miss path"
    return "registers and resets"


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path}: no module")
    cells = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "inout"):
            continue
        match = INSTANCE.match(statement + ");" if not statement.endswith(")") else statement + ";")
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]}")
        master, name, pins = match.groups()
        if not re.fullmatch(r"\s*(@\s*(,\s*@\s*)*)?", CONNECTION.sub("@", pins)):
            fail(f"{path}: unparsed connections of {name}")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            nets = [n.strip() for n in net.strip("{}").split(",") if n.strip()]
            connections[pin] = nets
        cells.append((master, name.lstrip("\\"), connections))
    if not cells:
        fail(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells = read_netlist(args.netlist)

    # NETS
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (master, name, connections) in enumerate(cells):
        for pin, nets in connections.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    # CLASSES
    kind = [None] * len(cells)
    for index, (master, name, connections) in enumerate(cells):
        for label, pattern in ADDED:
            if pattern.match(name) or (label == "ties" and master.startswith("TIE")):
                kind[index] = label
                break
        else:
            if master.startswith("fake"):
                kind[index] = "macros"
            elif FLOP.match(master):
                kind[index] = "flops"
            elif GATE.match(master):
                kind[index] = "clock gates"
            elif master.startswith("INV") and any(
                    cells[drivers[net]][0].startswith("SDFH") or cells[drivers[net]][0].startswith("DFFHQN")
                    for net in connections.get("A", []) if net in drivers):
                kind[index] = "inverters on scan-flop QN"
            else:
                kind[index] = "logic"

    # UNITS
    # Named registers and macros carry their unit. Other cells take the unit of the nearest register
    # or macro that they feed, and failing that of the nearest one that feeds them.
    unit = [unit_of(name) if kind[i] in ("flops", "macros", "clock gates") or name.startswith("spare_") else None
            for i, (_, name, _) in enumerate(cells)]
    frontier = [i for i, u in enumerate(unit) if u is not None]
    while frontier:
        following = []
        for index in frontier:
            for pin, nets in cells[index][2].items():
                if pin in OUTPUT_PINS or pin in ("CLK", "clk"):
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver is not None and unit[driver] is None:
                        unit[driver] = unit[index]
                        following.append(driver)
        frontier = following
    frontier = [i for i, u in enumerate(unit) if u is not None]
    while frontier:
        following = []
        for index in frontier:
            for pin, nets in cells[index][2].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for load in loads.get(net, []):
                        if unit[load] is None:
                            unit[load] = unit[index]
                            following.append(load)
        frontier = following

    # REPORT
    counts = collections.Counter()
    for index in range(len(cells)):
        counts[(group_of(unit[index]), kind[index])] += 1
    groups = ["micro-TLBs", "ports without micro-TLBs", "miss path", "registers and resets",
              "spare cells", "unassigned"]
    kinds = ["flops", "clock gates", "inverters on scan-flop QN", "logic", "macros", "clock tree",
             "hold buffers", "port buffers", "repair buffers", "ties"]
    standard = [k for k in kinds if k != "macros"]
    print("group," + ",".join(kinds) + ",standard cells")
    for group in groups:
        row = [counts[(group, k)] for k in kinds]
        print(f"{group}," + ",".join(str(n) for n in row) + f",{sum(counts[(group, k)] for k in standard)}")
    totals = [sum(counts[(g, k)] for g in groups) for k in kinds]
    print("total," + ",".join(str(n) for n in totals) + f",{sum(totals) - totals[kinds.index('macros')]}")

    # HOLD BUFFER LOADS
    # Each hold buffer is followed down its chain to the pins that it delays.
    ends = collections.Counter()
    for index in range(len(cells)):
        if kind[index] != "hold buffers":
            continue
        found = set()
        chain = {index}
        nets = [net for pin, names in cells[index][2].items() if pin in OUTPUT_PINS for net in names]
        while nets:
            net = nets.pop()
            for load in loads.get(net, []):
                master, _, connections = cells[load]
                if kind[load] == "hold buffers":
                    if load not in chain:
                        chain.add(load)
                        nets += [n for pin, names in connections.items() if pin in OUTPUT_PINS for n in names]
                elif kind[load] == "macros":
                    found.add("macro input")
                elif any(net in connections.get(pin, []) for pin in ("SI",)):
                    found.add("scan input")
                elif any(net in connections.get(pin, []) for pin in ("D",)):
                    found.add("flop data input")
                else:
                    found.add("other")
        ends[" and ".join(sorted(found)) or "output port"] += 1
    print()
    print("hold buffer loads,count")
    for label, count in ends.most_common():
        print(f"{label},{count}")

    # SCAN ENABLE TREE
    # The cells that the scan_en port reaches through buffers and inverters alone, by kind.
    tree = collections.Counter()
    seen = set()
    nets = ["scan_en"]
    while nets:
        net = nets.pop()
        for load in loads.get(net, []):
            master, _, connections = cells[load]
            if load in seen or not re.match(r"^(BUF|INV|HB)", master):
                continue
            seen.add(load)
            tree[kind[load]] += 1
            nets += [n for pin, names in connections.items() if pin in OUTPUT_PINS for n in names]
    print()
    print("scan_en buffer tree,count")
    for label in kinds:
        if tree[label]:
            print(f"{label},{tree[label]}")


if __name__ == "__main__":
    main()
