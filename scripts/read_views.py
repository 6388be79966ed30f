#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

TOLERANCE_PS = 3.0

# INTERFACES
# Name, direction, port pattern and the side that the floorplan gives them
INTERFACES = [
    ("west requests", "input", r"req\d+_(valid|va|asid|tag|write|user)", "west"),
    ("west request ready", "output", r"req\d+_ready", "west"),
    ("west returns", "output", r"ret\d+_(valid|tag|retry|cause)", "west"),
    ("east translations", "output", r"xlt\d+_(valid|pa|tag|write)", "east"),
    ("east translation ready", "input", r"xlt\d+_ready", "east"),
    ("east memory requests", "output", r"mem_req_(valid|addr|cas|id|compare|swap)", "east"),
    ("east memory request ready", "input", r"mem_req_ready", "east"),
    ("east memory responses", "input", r"mem_rsp_(valid|id|data)", "east"),
    ("east memory response ready", "output", r"mem_rsp_ready", "east"),
    ("north register port", "input", r"axi_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready)", "north"),
    ("north register port", "output", r"axi_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)", "north"),
    ("north fault interrupt", "output", r"irq_fault", "north"),
    ("north clock phase enable", "input", r"clk_axi_en", "north"),
    ("south clock and resets", "input", r"clk|rst_n|rst_axi_n", "south"),
    ("south test", "input", r"scan_en|test_mode|scan_in", "south"),
    ("south test", "output", r"scan_out", "south"),
]

# Ports that carry no timing arc. Shift mode times scan_en.
UNTIMED = re.compile(r"clk|rst_n|rst_axi_n|scan_en|test_mode|axi_(aw|ar)addr\[[01]\]")
UNTIMED_SHIFT = re.compile(r"clk|rst_n|rst_axi_n|test_mode|axi_(aw|ar)addr\[[01]\]")


class ReadError(Exception):
    pass


def base_name(port):
    return port.split("[")[0]


def interface_of(port, direction):
    for name, side_direction, pattern, side in INTERFACES:
        if side_direction == direction and re.fullmatch(pattern, base_name(port)):
            return name, side
    raise ReadError(f"port {port} ({direction}) belongs to no interface")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    return path.read_text()


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        yield match.group(0), line


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    text = read_text(path)
    stream = list(tokens_of(text))
    if not stream:
        raise ReadError(f"{path}: empty file")
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def truncated():
        chain = " > ".join(f"{group.kind}({','.join(group.args)})" for group in stack[1:])
        return ReadError(f"{path}: ends inside group {chain}, the last opened at line {stack[-1].line}; "
                         "the file is truncated")

    def expect(word):
        nonlocal index
        if index >= len(stream):
            raise truncated()
        token, line = stream[index]
        if word is not None and token != word:
            raise ReadError(f"{path}:{line}: expected '{word}', found '{token}'")
        index += 1
        return token, line

    while index < len(stream):
        token, line = expect(None)
        if token == "}":
            if len(stack) == 1:
                raise ReadError(f"{path}:{line}: '}}' closes no group")
            stack.pop()
            continue
        name = token
        separator, line = expect(None)
        if separator == ":":
            words = []
            while True:
                word, _ = expect(None)
                if word in (";", "}"):
                    break
                words.append(unquote(word))
            stack[-1].attributes[name] = " ".join(words)
            if word == "}":
                index -= 1
        elif separator == "(":
            args = []
            while True:
                word, _ = expect(None)
                if word == ")":
                    break
                if word != ",":
                    args.append(unquote(word))
            following, _ = expect(None)
            if following == "{":
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif following == ";":
                stack[-1].attributes.setdefault(name, []).append(args)
            else:
                raise ReadError(f"{path}:{line}: statement {name}(...) ends in '{following}'")
        else:
            raise ReadError(f"{path}:{line}: cannot read statement starting '{name} {separator}'")
    if len(stack) > 1:
        raise truncated()
    return root


def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


class Table:
    def __init__(self, variables, indices, values, where):
        self.variables = variables
        self.indices = indices
        self.values = values
        self.where = where

    def at(self, point):
        for variable in self.variables:
            if variable not in point:
                raise ReadError(f"{self.where}: table variable {variable} has no value to look up")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], [row[0] for row in self.values] if len(self.values) > 1
                               else self.values[0], point[self.variables[0]])
        rows = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], rows, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) != len(values):
        raise ReadError(f"table of {len(values)} values on an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    step = 1
    while step < len(index) - 1 and x > index[step]:
        step += 1
    x0, x1 = index[step - 1], index[step]
    y0, y1 = values[step - 1], values[step]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Model:
    """One timing view: its cell, its templates and every pin's timing groups."""

    def __init__(self, path):
        self.path = path
        root = parse_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ReadError(f"{path}: {len(libraries)} library groups, one expected")
        library = libraries[0]
        self.name = library.args[0]
        self.time_unit = library.attributes.get("time_unit", "")
        if self.time_unit != "1ps":
            raise ReadError(f"{path}: time unit '{self.time_unit}', 1ps expected")
        self.templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
            indices = [numbers(template.attributes[key][0][0]) for key in ("index_1", "index_2")
                       if key in template.attributes]
            self.templates[template.args[0]] = (variables, indices)
        cells = library.find("cell")
        if len(cells) != 1:
            raise ReadError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        self.pins = {}
        for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
            self.pins[pin.args[0]] = pin

    def table(self, group, where):
        name = group.args[0] if group.args else "scalar"
        if name == "scalar":
            variables, indices = [], []
        elif name in self.templates:
            variables, indices = self.templates[name]
        else:
            raise ReadError(f"{self.path}: {where} uses template {name}, which the library does not define")
        indices = [numbers(group.attributes[key][0][0]) if key in group.attributes else index
                   for key, index in zip(("index_1", "index_2"), indices)]
        if "values" not in group.attributes:
            raise ReadError(f"{self.path}:{group.line}: {where} has no values")
        values = [numbers(row) for row in group.attributes["values"][0]]
        return Table(variables, indices, values, f"{self.path}:{group.line}")

    def arcs(self, port, timing_type, early=None):
        """The tables of every timing group of the port of this type; early picks the groups with sdf_cond."""
        if port not in self.pins:
            raise ReadError(f"{self.path}: no pin {port}")
        found = []
        for timing in self.pins[port].find("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            if timing.attributes.get("related_pin") != "clk":
                raise ReadError(f"{self.path}:{timing.line}: {port} {timing_type} is related to "
                                f"{timing.attributes.get('related_pin')}, not clk")
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    found.append(self.table(table, f"{port} {timing_type} {table.kind}"))
        if not found:
            raise ReadError(f"{self.path}: pin {port} has no {timing_type} arc"
                            + ("" if early is None else (" (early)" if early else " (late)")))
        return found


# PORT TIMING OF THE FLAT BLOCK
def read_port_timing(path):
    facts = {"clocks": {}, "ports": {}, "untimed": set()}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind in ("corner", "mode"):
                facts[kind] = fields[1]
            elif kind == "parasitics":
                facts["parasitics"] = f"{fields[1]} ({fields[2]})"
            elif kind == "clock_pin":
                facts["driver_late"], facts["driver_early"] = float(fields[2]), float(fields[3])
                facts["clock_slew_late"], facts["clock_slew_early"] = float(fields[4]), float(fields[5])
            elif kind == "clock":
                facts["clocks"][fields[1]] = float(fields[2])
            elif kind == "port":
                name, direction, side = fields[1:4]
                facts["ports"][(name, side)] = {
                    "direction": direction, "slack": float(fields[4]), "arrival": float(fields[5]),
                    "period": float(fields[6]), "clock": fields[7], "slew": float(fields[8]),
                    "startpoint": fields[9], "endpoint": fields[10]}
            elif kind == "none":
                facts["untimed"].add((fields[1], fields[3]))
            elif kind == "end":
                ended = True
            else:
                raise ValueError(f"unknown record {kind}")
        except (IndexError, ValueError) as error:
            raise ReadError(f"{path}:{number}: cannot read '{line}' ({error})")
    for key in ("corner", "mode", "driver_late", "clocks"):
        if not facts.get(key):
            raise ReadError(f"{path}: no {key} record")
    if not ended:
        raise ReadError(f"{path}: no end record; the file is truncated")
    return facts


def read_sdc_figures(path):
    text = read_text(path)
    figures = {}
    for key, pattern in (("load", r"^set_load\s+(\S+)\s+\[all_outputs\]"),
                         ("uncertainty_setup", r"^set_clock_uncertainty\s+-setup\s+(\S+)"),
                         ("uncertainty_hold", r"^set_clock_uncertainty\s+-hold\s+(\S+)"),
                         ("derate_early", r"^set_timing_derate\s+-early\s+([0-9.]+)\s*$"),
                         ("derate_late", r"^set_timing_derate\s+-late\s+([0-9.]+)\s*$")):
        match = re.search(pattern, text, flags=re.M)
        if not match:
            raise ReadError(f"{path}: no line matching {pattern}")
        figures[key] = float(match.group(1))
    return figures


# MODEL AGAINST FLAT
# Flat figures count from the clock edge at the source, in front of the clock port's driving cell,
# and include the clock uncertainty. The model counts from its clk pin and holds no uncertainty.
# Its setup and hold checks are derated as the SDC asks, but its clock-to-output arcs are nominal,
# so the top's own derate on cell delays must be applied to them.
COMPARED = {"west requests", "west request ready", "west returns", "east translations", "east translation ready",
            "east memory requests", "east memory request ready", "east memory responses",
            "east memory response ready", "north register port", "north fault interrupt", "north clock phase enable",
            "south test"}
CHECKS = [
    ("setup", "input", "setup_rising", None, "max", max),
    ("hold", "input", "hold_rising", None, "min", max),
    ("clock to output, late", "output", "rising_edge", False, "max", max),
    ("clock to output, early", "output", "rising_edge", True, "min", min),
]


def flat_figure(check, record):
    if check == "setup":
        return record["period"] - record["arrival"] - record["slack"]
    if check == "hold":
        return record["arrival"] - record["slack"]
    return record["arrival"]


def known_offset(check, facts, sdc, flat):
    """What the flat figure holds that the model leaves to the integrator, and its wording."""
    if check == "setup":
        return (sdc["uncertainty_setup"] - facts["driver_early"],
                f"setup uncertainty {sdc['uncertainty_setup']:g} less the clk driver's early {facts['driver_early']:.1f}")
    if check == "hold":
        return (sdc["uncertainty_hold"] + facts["driver_late"],
                f"hold uncertainty {sdc['uncertainty_hold']:g} plus the clk driver's late {facts['driver_late']:.1f}")
    side = "late" if check.endswith("late") else "early"
    driver = facts[f"driver_{side}"]
    derate = sdc[f"derate_{side}"]
    derated = (flat - driver) * (1 - 1 / derate)
    return (driver + derated,
            f"clk driver's {side} {driver:.1f} and the {side} derate of {derate:g} on the path ({derated:+.1f})")


def compare(model, facts, sdc, lef_ports):
    rows = []
    for check, direction, timing_type, early, side, worst in CHECKS:
        by_interface = {}
        for (port, port_side), record in facts["ports"].items():
            if port_side != side or record["direction"] != direction:
                continue
            interface, _ = interface_of(port, direction)
            if interface not in COMPARED:
                continue
            by_interface.setdefault(interface, []).append((port, record))
        for interface, records in by_interface.items():
            entries = []
            for port, record in records:
                if port not in lef_ports and lef_ports:
                    raise ReadError(f"port {port} of the port timing is not in the abstract")
                if check in ("setup", "hold"):
                    clock_slew = facts["clock_slew_early"] if check == "setup" else facts["clock_slew_late"]
                    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": record["slew"]}
                    ideal = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                else:
                    clock_slew = facts["clock_slew_late"] if check.endswith("late") else facts["clock_slew_early"]
                    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": sdc["load"]}
                    ideal = {"input_net_transition": 0.0, "total_output_net_capacitance": sdc["load"]}
                tables = model.arcs(port, timing_type, early)
                value = worst(table.at(point) for table in tables)
                ideal_value = worst(table.at(ideal) for table in tables)
                entries.append((port, value, ideal_value, flat_figure(check, record)))
            model_port, model_value, model_ideal, _ = worst(entries, key=lambda entry: entry[1])
            flat_port, _, _, flat_value = worst(entries, key=lambda entry: entry[3])
            offset, offset_words = known_offset(check, facts, sdc, flat_value)
            residuals = [(entry[3] - entry[1] - known_offset(check, facts, sdc, entry[3])[0], entry[0]) for entry in entries]
            largest, largest_port = max(residuals, key=lambda residual: abs(residual[0]))
            difference = flat_value - model_value
            residual = difference - offset
            reason = ""
            if abs(difference) > TOLERANCE_PS:
                reason = f"{offset_words} ps, which the model leaves to the integrator"
                if abs(residual) > TOLERANCE_PS:
                    reason += f"; {residual:+.1f} ps left unexplained"
            if model_port != flat_port and abs(residual) > TOLERANCE_PS:
                reason += f"; worst ports differ ({model_port} in the model, {flat_port} flat)"
            rows.append({
                "interface": interface, "check": check, "ports": len(entries),
                "model_port": model_port, "model_ps": model_value, "model_ideal_ps": model_ideal,
                "flat_port": flat_port, "flat_ps": flat_value, "difference_ps": difference,
                "explained_ps": offset, "residual_ps": residual,
                "largest_port_residual_ps": largest, "largest_residual_port": largest_port,
                "reason": reason})
    return rows


# ABSTRACT AND ROUTED PINS
def side_of(box, width, height, where):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0) < 1e-3:
        sides.append("west")
    if abs(x1 - width) < 1e-3:
        sides.append("east")
    if abs(y0) < 1e-3:
        sides.append("south")
    if abs(y1 - height) < 1e-3:
        sides.append("north")
    if len(sides) != 1:
        raise ReadError(f"{where}: pin shape {box} touches {len(sides)} edges of {width} x {height}")
    return sides[0]


def read_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    if not size:
        raise ReadError(f"{path}: no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ReadError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        if not direction or not use or not shapes:
            raise ReadError(f"{path}: pin {name} lacks DIRECTION, USE or shapes")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1), "shapes": shapes}
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", text, flags=re.M))
    if declared != len(pins):
        raise ReadError(f"{path}: {declared} PIN lines but {len(pins)} complete pins")
    return width, height, pins


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    in_pins = False
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(words[index]) for index in (2, 3, 6, 7)]
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[:1] == ["-"]:
                current = {"name": words[1], "layers": [], "place": None,
                           "direction": words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None}
                pins[words[1]] = current
                continue
            if current is None:
                continue
            if "LAYER" in words:
                at = words.index("LAYER")
                values = [float(word) for word in words[at + 2:at + 10] if word not in ("(", ")")]
                current["layers"].append((words[at + 1], values[:4]))
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    orient = words[at + 5]
                    if orient != "N":
                        raise ReadError(f"{path}:{number}: pin {current['name']} in orientation {orient}, only N is read")
                    current["place"] = (float(words[at + 2]), float(words[at + 3]))
            if "DIRECTION" in words and current["direction"] is None:
                current["direction"] = words[words.index("DIRECTION") + 1].lower()
    if units is None or die is None or not in_pins:
        raise ReadError(f"{path}: no UNITS, DIEAREA or PINS section")
    result = {}
    for name, pin in pins.items():
        if pin["place"] is None or not pin["layers"]:
            raise ReadError(f"{path}: pin {name} has no placement or shape")
        x, y = pin["place"]
        shapes = [(layer, tuple((value + offset) / units for value, offset in zip(box, (x, y, x, y))))
                  for layer, box in pin["layers"]]
        result[name] = {"direction": pin["direction"], "shapes": shapes}
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, result


def straps(pin, layer):
    boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
    if not boxes:
        return None
    vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
    widths = sorted({round((box[2] - box[0]) if vertical else (box[3] - box[1]), 3) for box in boxes})
    centres = sorted(((box[0] + box[2]) if vertical else (box[1] + box[3])) / 2 for box in boxes)
    pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
    return {"count": len(boxes), "direction": "vertical" if vertical else "horizontal",
            "widths": widths, "pitches": pitches, "first": centres[0], "last": centres[-1]}


def abstract_report(lef_path, def_path):
    width, height, lef_pins = read_lef(lef_path)
    def_width, def_height, def_pins = read_def_pins(def_path)
    lines = [f"abstract {lef_path}", f"routed {def_path}", ""]
    faults = []
    if abs(width - def_width) > 1e-3 or abs(height - def_height) > 1e-3:
        faults.append("size")
    lines.append(f"size: {width:g} x {height:g} um in the abstract, {def_width:g} x {def_height:g} um in the routed DEF"
                 + ("  MISMATCH" if faults else ""))
    groups = {}
    mismatches = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = pin["direction"]
        interface, expected = interface_of(name, direction)
        layer, box = pin["shapes"][0]
        side = side_of(box, width, height, f"{lef_path} pin {name}")
        group = groups.setdefault((interface, direction), {"count": 0, "sides": set(), "layers": set(), "expected": expected})
        group["count"] += 1
        group["sides"].add(side)
        group["layers"].add(layer)
        if name not in def_pins:
            mismatches.append(f"{name}: in the abstract, not in the routed DEF")
            continue
        def_layer, def_box = def_pins[name]["shapes"][0]
        if def_layer != layer or any(abs(a - b) > 1e-3 for a, b in zip(box, def_box)):
            mismatches.append(f"{name}: {layer} {box} in the abstract, {def_layer} {def_box} routed")
    for name, pin in def_pins.items():
        if name not in lef_pins:
            mismatches.append(f"{name}: in the routed DEF, not in the abstract")
    lines.append("")
    lines.append(f"{'interface':30} {'dir':7} {'pins':>5}  {'side':12} {'expected':9} {'layers'}")
    for (interface, direction), group in groups.items():
        sides = ",".join(sorted(group["sides"]))
        flag = "" if group["sides"] == {group["expected"]} else "  SIDE DIFFERS"
        if flag:
            faults.append(f"side of {interface}")
        lines.append(f"{interface:30} {direction:7} {group['count']:5}  {sides:12} {group['expected']:9} "
                     f"{','.join(sorted(group['layers']))}{flag}")
    lines.append("")
    signal_count = sum(group["count"] for group in groups.values())
    lines.append(f"signal pins: {signal_count} in the abstract; "
                 + ("every one at the same layer and place in the routed DEF" if not mismatches
                    else f"{len(mismatches)} differ from the routed DEF:"))
    lines.extend(f"  {mismatch}" for mismatch in mismatches)
    lines.append("")
    for net in ("VDD", "VSS"):
        if net not in lef_pins:
            raise ReadError(f"{lef_path}: no {net} pin")
        for layer in ("M8", "M9"):
            found = straps(lef_pins[net], layer)
            if found is None:
                lines.append(f"{net} {layer}: no straps in the abstract")
                continue
            lines.append(f"{net} {layer}: {found['count']} {found['direction']} straps, width "
                         f"{'/'.join(f'{w:g}' for w in found['widths'])} um, pitch "
                         f"{'/'.join(f'{p:g}' for p in found['pitches'])} um, centres {found['first']:g} to {found['last']:g} um")
    if mismatches:
        faults.append(f"{len(mismatches)} signal pins")
    return lines, set(lef_pins), faults


# TABLES
COLUMNS = ["interface", "check", "ports", "model_port", "model_ps", "model_ideal_ps", "flat_port", "flat_ps",
           "difference_ps", "explained_ps", "residual_ps", "largest_port_residual_ps", "largest_residual_port", "reason"]


def write_tables(view, model, facts, rows, out_dir):
    mode, corner = view
    with open(out_dir / f"timing_{mode}_{corner}.csv", "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.2f}" if isinstance(value, float) else value) for key, value in row.items()})
    lines = [f"{mode} mode, corner {corner}: model {model.path} against the flat block (parasitics {facts['parasitics']})",
             "Figures in ps, worst port of each interface. The model counts from its clk pin, without uncertainty",
             "and with nominal clock-to-output arcs. Flat figures count from the clock source in front of the clk",
             "driving cell, with the uncertainty and derates; the explained column holds those parts.",
             "Model figures are read at the flat block's port and clock slews; 'ideal' reads them at zero slew.", ""]
    header = f"{'interface':27} {'check':23} {'model':>8} {'ideal':>8} {'flat':>8} {'diff':>7} {'explained':>9} {'residual':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    for row in rows:
        lines.append(f"{row['interface']:27} {row['check']:23} {row['model_ps']:8.1f} {row['model_ideal_ps']:8.1f} "
                     f"{row['flat_ps']:8.1f} {row['difference_ps']:+7.1f} {row['explained_ps']:+9.1f} {row['residual_ps']:+8.1f}")
    listed = [row for row in rows if row["reason"]]
    lines.append("")
    lines.append(f"differences over {TOLERANCE_PS:g} ps: {len(listed)}")
    for row in listed:
        lines.append(f"  {row['interface']}, {row['check']}: {row['difference_ps']:+.1f} ps, {row['reason']}")
    spread = [row for row in rows if abs(row["largest_port_residual_ps"]) > TOLERANCE_PS]
    lines.append(f"ports whose own residual exceeds {TOLERANCE_PS:g} ps: {len(spread)} interface checks")
    for row in spread:
        lines.append(f"  {row['interface']}, {row['check']}: {row['largest_port_residual_ps']:+.1f} ps at {row['largest_residual_port']}")
    (out_dir / f"timing_{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")
    return lines


# A view is named by its mode and corner (shift/SS). A corner alone means function mode.
def pairs(values, what):
    found = {}
    for value in values or []:
        if "=" not in value:
            raise ReadError(f"--{what} {value}: give [MODE/]CORNER=PATH")
        key, path = value.split("=", 1)
        mode, _, corner = key.rpartition("/")
        view = (mode or "func", corner)
        if view in found:
            raise ReadError(f"--{what}: {key} given twice")
        found[view] = path
    return found


def sdc_files(values):
    found = {}
    for value in values or []:
        mode, _, path = value.rpartition("=")
        found[mode or "func"] = path
    return found


# The flow names a function-mode view after the corner alone and any other after its mode too, each
# behind the views' stem (the design's name, or a derivative's). Every grade of function mode
# (func, func_1ghz) reads the same models.
def expected_library(design, mode, corner):
    return f"{design}_{corner}" if mode.split("_")[0] == "func" else f"{design}_{mode}_{corner}"


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the flat block.")
    parser.add_argument("--liberty", action="append", help="[MODE/]CORNER=PATH of a timing view")
    parser.add_argument("--ports", action="append", help="[MODE/]CORNER=PATH of the flat port timing")
    parser.add_argument("--lef", help="abstract LEF")
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--sdc", action="append", help="[MODE=]PATH of the constraints that both were timed with")
    parser.add_argument("--stem", help="the views' stem, if not the cell's name")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    liberty = pairs(args.liberty, "liberty")
    models = {view: Model(path) for view, path in liberty.items()}
    ports = pairs(args.ports, "ports")
    if set(ports) != set(liberty):
        raise ReadError(f"timing views for {sorted(liberty)} but port timing for {sorted(ports)}")
    if not args.lef or not args.def_path or not args.sdc:
        raise ReadError("--lef, --def and --sdc are needed")
    constraints = sdc_files(args.sdc)
    missing = sorted({mode for mode, _ in liberty} - set(constraints))
    if missing:
        raise ReadError(f"no --sdc for {' and '.join(missing)} mode")

    lines, lef_ports, abstract_faults = abstract_report(args.lef, args.def_path)
    (out_dir / "abstract.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for view, model in models.items():
        mode, corner = view
        if model.name != expected_library(args.stem or model.cell.args[0], mode, corner):
            raise ReadError(f"{model.path}: library {model.name} is not a {mode}-mode view at {corner}")
        sdc = read_sdc_figures(constraints[mode])
        facts = read_port_timing(ports[view])
        if (facts["mode"], facts["corner"]) != view:
            raise ReadError(f"{ports[view]} holds {facts['mode']} mode at {facts['corner']}, not {mode} at {corner}")
        for pin in model.pins:
            if pin not in lef_ports:
                raise ReadError(f"{model.path}: pin {pin} is not in the abstract")
        for port in lef_ports:
            if port not in model.pins and port not in ("VDD", "VSS"):
                raise ReadError(f"{model.path}: no pin for port {port} of the abstract")
            direction = "input" if port in model.pins and model.pins[port].attributes.get("direction") == "input" else "output"
            untimed = UNTIMED_SHIFT if mode == "shift" else UNTIMED
            if port in ("VDD", "VSS") or untimed.fullmatch(port):
                continue
            for side in ("max", "min"):
                if (port, side) not in facts["ports"]:
                    raise ReadError(f"{ports[view]}: no {side} path for port {port} ({direction})")
        rows = compare(model, facts, sdc, lef_ports)
        print()
        print("\n".join(write_tables(view, model, facts, rows, out_dir)))

    # Views that are not the routed block's own are refused once every table is written.
    if abstract_faults:
        raise ReadError(f"the abstract differs from the routed DEF in {', '.join(abstract_faults)}; "
                        f"see {out_dir / 'abstract.txt'}")


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        print(f"read_views: {error}", file=sys.stderr)
        sys.exit(1)
