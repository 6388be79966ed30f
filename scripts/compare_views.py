#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

from read_views import Model, ReadError, interface_of, read_lef, read_text

# Table values are written to two decimals, so smaller moves are rounding.
RESOLUTION_PS = 0.05
PIN_FIGURES = {"capacitance": "pin capacitance (fF)", "max_transition": "pin max transition (ps)",
               "max_capacitance": "pin max capacitance (fF)"}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


# ABSTRACT
def read_obstructions(path):
    text = read_text(path)
    found = Counter()
    for block in re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, flags=re.M | re.S):
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                found[(layer, tuple(round(float(word), 4) for word in words[1:5]))] += 1
    return found


def compare_abstracts(before_path, after_path):
    lines = [f"abstract {before_path} against {after_path}"]
    faults = []
    before_width, before_height, before = read_lef(before_path)
    after_width, after_height, after = read_lef(after_path)
    if (before_width, before_height) != (after_width, after_height):
        faults.append(f"size {before_width:g} x {before_height:g} um before, {after_width:g} x {after_height:g} um after")
    lines.append(f"size: {after_width:g} x {after_height:g} um")
    for name in sorted(set(before) - set(after)):
        faults.append(f"pin {name} removed")
    for name in sorted(set(after) - set(before)):
        faults.append(f"pin {name} added")
    layers = Counter()
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name}: {key} {old[key]} before, {new[key]} after")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            faults.append(f"pin {name}: shapes {sorted(old['shapes'])} before, {sorted(new['shapes'])} after")
        layers.update(layer for layer, _ in new["shapes"])
    lines.append(f"pins: {len(before)} before, {len(after)} after, shapes by layer after: "
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    old_obstructions = read_obstructions(before_path)
    new_obstructions = read_obstructions(after_path)
    if old_obstructions != new_obstructions:
        changed = sorted({layer for layer, _ in (old_obstructions - new_obstructions) + (new_obstructions - old_obstructions)})
        faults.append(f"obstructions differ on {', '.join(changed)}")
    lines.append(f"obstructions: {sum(new_obstructions.values())} rectangles on "
                 f"{len({layer for layer, _ in new_obstructions})} layers")
    return lines, faults


# TIMING MODELS
def check_label(timing):
    kind = timing.attributes.get("timing_type", "combinational")
    related = timing.attributes.get("related_pin", "")
    early = "sdf_cond" in timing.attributes
    if kind in ("setup_rising", "hold_rising"):
        return kind.split("_")[0]
    if kind == "rising_edge":
        return f"clock to output, {'early' if early else 'late'}"
    if kind == "combinational":
        return f"combinational from {related}, {'early' if early else 'late'}"
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        return f"clock tree, {'early' if kind.startswith('min') else 'late'}"
    return kind.replace("_", " ")


def arcs_of(model, pin):
    """Timing groups of a pin by a key that tells every arc apart, in file order."""
    arcs = {}
    for timing in model.pins[pin].find("timing"):
        key = tuple(timing.attributes.get(name, "") for name in
                    ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
        count = sum(1 for other in arcs if other[:5] == key)
        arcs[key + (count,)] = timing
    return arcs


def table_move(before_model, before_group, after_model, after_group, where):
    """Signed move of the after table against the before table at the before table's index points."""
    old = before_model.table(before_group, where)
    new = after_model.table(after_group, where)
    if old.variables != new.variables:
        raise ReadError(f"{where}: table variables {old.variables} before, {new.variables} after")
    points = [{}]
    for variable, index in zip(old.variables, old.indices):
        points = [dict(point, **{variable: value}) for point in points for value in index]
    return max((new.at(point) - old.at(point) for point in points), key=abs)


def pin_direction(model, pin):
    return model.pins[pin].attributes.get("direction", "")


# Per interface and check: the pins, those whose figure moved, and the largest moves either way
def record(moves, interface, pin, label, move, what):
    entry = moves.setdefault((interface, label), {"pins": set(), "moved": set(), "up": (0.0, ""), "down": (0.0, "")})
    entry["pins"].add(pin)
    if abs(move) >= RESOLUTION_PS:
        entry["moved"].add(pin)
    if move > entry["up"][0]:
        entry["up"] = (move, f"{pin} {what}")
    if move < entry["down"][0]:
        entry["down"] = (move, f"{pin} {what}")


def compare_models(name, before_path, after_path):
    before = Model(before_path)
    after = Model(after_path)
    faults = []
    moves = {}
    lines = [f"{name}: {before_path} against {after_path}"]
    for pin in sorted(set(before.pins) - set(after.pins)):
        faults.append(f"{name}: pin {pin} removed")
    for pin in sorted(set(after.pins) - set(before.pins)):
        faults.append(f"{name}: pin {pin} added")
    compared = 0
    for pin in sorted(set(before.pins) & set(after.pins)):
        direction = pin_direction(before, pin)
        if direction != pin_direction(after, pin):
            faults.append(f"{name}: pin {pin} is {direction} before and {pin_direction(after, pin)} after")
            continue
        interface, _ = interface_of(pin, direction)
        for attribute, label in PIN_FIGURES.items():
            old = before.pins[pin].attributes.get(attribute)
            new = after.pins[pin].attributes.get(attribute)
            if (old is None) != (new is None):
                faults.append(f"{name}: pin {pin} {attribute} {old} before, {new} after")
            elif old is not None:
                record(moves, interface, pin, label, float(new) - float(old), attribute)

        old_arcs, new_arcs = arcs_of(before, pin), arcs_of(after, pin)
        for key in sorted(set(old_arcs) - set(new_arcs)):
            faults.append(f"{name}: pin {pin} lost the {check_label(old_arcs[key])} arc from {key[0]}")
        for key in sorted(set(new_arcs) - set(old_arcs)):
            faults.append(f"{name}: pin {pin} gained a {check_label(new_arcs[key])} arc from {key[0]}")
        for key in sorted(set(old_arcs) & set(new_arcs)):
            label = check_label(old_arcs[key])
            old_tables = {group.kind: group for group in old_arcs[key].groups if group.kind in TABLES}
            new_tables = {group.kind: group for group in new_arcs[key].groups if group.kind in TABLES}
            if set(old_tables) != set(new_tables):
                faults.append(f"{name}: pin {pin} {label} tables {sorted(old_tables)} before, {sorted(new_tables)} after")
                continue
            for kind in sorted(old_tables):
                where = f"{name} {pin} {label} {kind}"
                move = table_move(before, old_tables[kind], after, new_tables[kind], where)
                compared += 1
                record(moves, interface, pin, label + (", output slew" if kind.endswith("transition") else ""), move, kind)

    old_area = float(before.cell.attributes.get("area", "nan"))
    new_area = float(after.cell.attributes.get("area", "nan"))
    old_count = sum(len(arcs_of(before, pin)) for pin in before.pins)
    new_count = sum(len(arcs_of(after, pin)) for pin in after.pins)
    lines.append(f"library {after.name}, {len(before.pins)} pins before and {len(after.pins)} after, {old_count} arcs "
                 f"before and {new_count} after, {compared} tables compared, "
                 f"cell area {old_area:.3f} before and {new_area:.3f} um2 after")
    return lines, faults, moves


# CONSTRAINTS
def sdc_commands(path):
    commands = []
    pending = ""
    for line in read_text(path).splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        command = re.sub(r"\s+", " ", pending + line.strip()).strip()
        pending = ""
        if command:
            commands.append(command)
    if pending:
        raise ReadError(f"{path}: ends inside a continued line")
    return Counter(commands)


# The register that port delays refer to is chosen afresh for every layout, so its changes are
# reported once per file rather than once per command.
REFERENCE = re.compile(r"(-reference_pin\s+)(\[get_(?:pins|ports)\s+(?:\{[^}]*\}|[^\]\s]+)\])")


def references(commands):
    found = Counter()
    for command, count in commands.items():
        for match in REFERENCE.finditer(command):
            found[match.group(2)] += count
    return found


def without_references(commands):
    found = Counter()
    for command, count in commands.items():
        found[REFERENCE.sub(r"\1REFERENCE", command)] += count
    return found


def compare_constraints(before_path, after_path):
    before = sdc_commands(before_path)
    after = sdc_commands(after_path)
    removed = without_references(before) - without_references(after)
    added = without_references(after) - without_references(before)
    lines = [f"constraints {before_path} against {after_path}: {sum(after.values())} commands, "
             f"{sum(removed.values())} only before, {sum(added.values())} only after, reference pins aside"]
    name = Path(after_path).name
    faults = [f"{name}: only before: {command}" for command in sorted(removed)[:10]]
    faults += [f"{name}: only after: {command}" for command in sorted(added)[:10]]
    old_references, new_references = references(before), references(after)
    for label, found in (("before", old_references), ("after", new_references)):
        lines.append(f"  reference pins {label}: " + ", ".join(f"{pin} in {count}" for pin, count in sorted(found.items())))
    if old_references != new_references:
        faults.append(f"{name}: port delays refer to " + ", ".join(sorted(new_references))
                      + " instead of " + ", ".join(sorted(old_references)))
    return lines, faults


# REPORT
# Only the checks with a moved figure are listed. The table file holds them all.
def move_lines(name, moves):
    lines = [f"{'interface':27} {'check':50} {'pins':>5} {'moved':>5} {'largest up':>10} {'largest down':>12}  where"]
    rows = []
    still = 0
    for (interface, label), entry in sorted(moves.items()):
        up, up_where = entry["up"]
        down, down_where = entry["down"]
        where = "; ".join(text for value, text in ((up, up_where), (down, down_where)) if abs(value) >= RESOLUTION_PS)
        if entry["moved"]:
            lines.append(f"{interface:27} {label:50} {len(entry['pins']):5} {len(entry['moved']):5} "
                         f"{up:+10.2f} {down:+12.2f}  {where}")
        else:
            still += 1
        rows.append({"view": name, "interface": interface, "check": label, "pins": len(entry["pins"]),
                     "moved": len(entry["moved"]), "largest_up": f"{up:.2f}", "up_at": up_where,
                     "largest_down": f"{down:.2f}", "down_at": down_where})
    lines.append(f"{still} further checks by interface with no figure moved by {RESOLUTION_PS:g} or more")
    return lines, rows


def main():
    parser = argparse.ArgumentParser(description="Compare two releases of the hand-off views.")
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"), help="abstracts")
    parser.add_argument("--liberty", nargs=3, action="append", default=[], metavar=("NAME", "BEFORE", "AFTER"),
                        help="timing views")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"),
                        help="constraints shipped with the views")
    parser.add_argument("--out", help="folder for the report and the table of moved figures")
    args = parser.parse_args()
    if not (args.lef or args.liberty or args.sdc):
        raise ReadError("nothing to compare")

    report = []
    faults = []
    rows = []
    if args.lef:
        lines, found = compare_abstracts(*args.lef)
        report += lines + [""]
        faults += found
    for name, before, after in args.liberty:
        lines, found, moves = compare_models(name, before, after)
        table, table_rows = move_lines(name, moves)
        report += lines + table + [""]
        faults += found
        rows += table_rows
    for before, after in args.sdc:
        lines, found = compare_constraints(before, after)
        report += lines + [""]
        faults += found

    report.append(f"interface differences: {len(faults)}")
    report += [f"  {fault}" for fault in faults[:50]]
    print("\n".join(report))
    if args.out:
        out_dir = Path(args.out)
        out_dir.mkdir(parents=True, exist_ok=True)
        (out_dir / "compare.txt").write_text("\n".join(report) + "\n")
        with open(out_dir / "moves.csv", "w", newline="") as target:
            writer = csv.DictWriter(target, fieldnames=["view", "interface", "check", "pins", "moved", "largest_up",
                                                        "up_at", "largest_down", "down_at"])
            writer.writeheader()
            writer.writerows(rows)
    if faults:
        raise ReadError(f"{len(faults)} differences at the interface")


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        print(f"compare_views: {error}", file=sys.stderr)
        sys.exit(1)
