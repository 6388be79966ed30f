#!/usr/bin/env python3
"""Functional difference between two synthesized netlists of the same design.

Gate and net names of two syntheses do not match, register names do. Both netlists are simulated
with the same random values on their registers, input ports and macro outputs, and every net gets
a signature of those values. A register whose next state has a new signature has changed, and a
register of the patched netlist alone is new. The change list copies the patched netlist's cone in
front of each such register up to the nets whose signature the frozen netlist already has, and
reuses those. Equal signatures are taken as equal functions here; the equivalence checks of the
finished layout prove them.

    eco_diff.py FROZEN.v PATCHED.v --liberty LIB [LIB ...] --changes OUT.tcl --plan OUT.txt [--prefix NAME]

The change list is one Tcl dict, which the layout scripts read as it stands.
"""
import argparse
import collections
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# NETLIST
class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def unescape(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs = [], []
    cells = []
    statements = text.split(";")
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        head = words.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", words, re.S)
            high, low = match.group(3), match.group(4)
            for name in match.group(5).split(","):
                name = unescape(name)
                if high is None:
                    bits = [name]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
                (inputs if head == "input" else outputs).extend(bits)
            continue
        if head in ("module", "endmodule", "wire", "inout"):
            continue
        if head == "assign":
            sys.exit(f"eco_diff: {path}: assign statements are not handled: {words[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
        if not match:
            if words.startswith("endmodule"):
                continue
            sys.exit(f"eco_diff: {path}: cannot read: {words[:120]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            connection = connection.strip()
            if not connection:
                continue
            if connection.startswith("{"):
                bits = [unescape(bit) for bit in connection.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = unescape(connection)
        cells.append(Cell(name, master, pins))
    return inputs, outputs, cells


# LIBERTY
def read_liberty(paths):
    """Pin directions and functions of each cell; sequential cells and macros have no function."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            text = f.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth, pin_index = 1, pin_start
                while depth:
                    char = body[pin_index]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


TOKEN = re.compile(r"\s*(\w+|[()!*&+|^'])")


def compile_function(text):
    """Liberty function to a Python expression over a dict of signatures."""
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expr_or()
            assert take() == ")"
        elif token == "!":
            value = f"(~{primary()} & M)"
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def expr_and():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value = f"({value} ^ {expr_and()})"
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {expr_xor()})"
        return value

    result = expr_or()
    if position != len(tokens):
        raise ValueError(f"function not read: {text}")
    return eval(f"lambda v, M: {result}")


def smt_function(text, pins):
    """Liberty function to an SMT-LIB term over the given pin terms."""
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expr_or()
            take()
        elif token == "!":
            value = f"(not {primary()})"
        elif token in ("0", "1"):
            value = "true" if token == "1" else "false"
        else:
            value = pins[token]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def expr_and():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value = f"(xor {value} {expr_and()})"
        return value

    def expr_or():
        terms = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(expr_xor())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return expr_or()


class Solver:
    """Proves two nets equal, one query at a time, in one solver process."""

    def __init__(self, designs, library):
        self.designs = designs
        self.library = library
        self.defined = set()
        self.leaves = set()
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send("(set-option :print-success false)")
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf(self, name):
        symbol = "|" + name.replace("|", "_") + "|"
        if symbol not in self.leaves:
            self.leaves.add(symbol)
            self.send(f"(declare-const {symbol} Bool)")
        return symbol

    def term(self, tag, net):
        design = self.designs[tag]
        symbol = f"|{tag}:{net}|"
        if symbol in self.defined:
            return symbol
        stack = [net]
        while stack:
            current = stack[-1]
            current_symbol = f"|{tag}:{current}|"
            if current_symbol in self.defined:
                stack.pop()
                continue
            if current in design.inputs or current not in design.driver:
                body = self.leaf(f"port:{current}" if current in design.inputs else f"undriven:{tag}:{current}")
            else:
                name, pin = design.driver[current]
                cell = design.cells[name]
                info = self.library[cell.master]
                if cell.master.startswith("TIEHI"):
                    body = "true"
                elif cell.master.startswith("TIELO"):
                    body = "false"
                elif cell.master.startswith(("DFF", "SDF")) and pin in ("Q", "QN"):
                    state = self.leaf(f"register:{name}")
                    body = state if pin == "Q" else f"(not {state})"
                elif design.is_sequential(cell) or not info["pins"][pin][1]:
                    body = self.leaf(f"source:{name}/{pin}")
                else:
                    inputs = {p: n for p, n in cell.pins.items() if pin_direction(info, p) == "input"}
                    missing = [n for n in inputs.values() if f"|{tag}:{n}|" not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    body = smt_function(info["pins"][pin][1], {p: f"|{tag}:{n}|" for p, n in inputs.items()})
            self.send(f"(define-fun {current_symbol} () Bool {body})")
            self.defined.add(current_symbol)
            stack.pop()
        return symbol

    def enable(self, tag, register):
        design = self.designs[tag]
        clock = register.pins.get("CLK")
        if clock in design.driver and design.cells[design.driver[clock][0]].master.startswith("ICG"):
            gate = design.cells[design.driver[clock][0]]
            enable = self.term(tag, gate.pins["ENA"])
            if "SE" in gate.pins:
                enable = f"(or {enable} {self.term(tag, gate.pins['SE'])})"
            return enable
        return None

    def next_state(self, tag, register):
        data = self.term(tag, register.pins["D"])
        enable = self.enable(tag, register)
        if enable is not None:
            return f"(ite {enable} {data} {self.leaf('register:' + register.name)})"
        return data

    def support(self, tag, net):
        """The source symbols that a net of one design depends on."""
        design = self.designs[tag]
        symbols, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in design.inputs:
                symbols.add(self.leaf(f"port:{current}"))
                continue
            if current not in design.driver:
                continue
            name, pin = design.driver[current]
            cell = design.cells[name]
            info = self.library[cell.master]
            if cell.master.startswith(("DFF", "SDF")) and pin in ("Q", "QN"):
                symbols.add(self.leaf(f"register:{name}"))
            elif design.is_sequential(cell) or not info["pins"][pin][1]:
                if not cell.master.startswith("TIE"):
                    symbols.add(self.leaf(f"source:{name}/{pin}"))
            else:
                stack.extend(cell.pins[p] for p, (d, f) in info["pins"].items() if d == "input" and p in cell.pins)
        return symbols

    def differences(self, left, right, symbols, count):
        """Up to count assignments of the given sources under which two terms differ."""
        models = []
        symbols = sorted(symbols)
        self.send(f"(push 1)(assert (not (= {left} {right})))")
        for _ in range(count):
            self.send("(check-sat)")
            self.process.stdin.flush()
            if self.process.stdout.readline().strip() != "sat":
                break
            self.send(f"(get-value ({' '.join(symbols)}))")
            self.process.stdin.flush()
            text, depth = "", 0
            while True:
                line = self.process.stdout.readline()
                text += line
                depth += line.count("(") - line.count(")")
                if depth <= 0 and text.strip():
                    break
            model = {symbol: value == "true" for symbol, value in re.findall(r"\((\|[^|]*\|) (true|false)\)", text)}
            models.append(model)
            fixed = " ".join(f"(= {symbol} {'true' if value else 'false'})" for symbol, value in model.items())
            self.send(f"(assert (not (and true {fixed})))")
        self.send("(pop 1)")
        return models

    def equal(self, left, right):
        self.queries += 1
        self.send(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if self.queries % 100 == 0:
            print(f"eco_diff: {self.queries} solver queries", file=sys.stderr, flush=True)
        if answer not in ("sat", "unsat"):
            sys.exit(f"eco_diff: the solver answered {answer!r}")
        return answer == "unsat"


def random_words(key, count):
    digest = b""
    counter = 0
    while len(digest) * 8 < count * WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return [int.from_bytes(digest[i * WIDTH // 8:(i + 1) * WIDTH // 8], "little") for i in range(count)]


# Bits are drawn in blocks of 256, each with its own chance of a one, chosen for each input and
# block apart, so that a decode of many inputs (an address compare, say) is hit in some blocks and
# an input that it gates is free there.
BIASES = [(1, "and"), (1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (2, "and"), (2, "or")]
BLOCK = 256
BLOCK_MASK = (1 << BLOCK) - 1


def random_value(key):
    words = random_words(key, 6)
    choice = words[5]
    value = 0
    for block in range(WIDTH // BLOCK):
        count, kind = BIASES[(choice >> (3 * block)) & 7]
        bits = words[0]
        for word in words[1:count]:
            bits = bits & word if kind == "and" else bits | word
        value |= bits & (BLOCK_MASK << (block * BLOCK))
    return value


def pin_direction(info, pin):
    return info["pins"].get(pin.split("[")[0], (None, None))[0]


# SIMULATION
class Design:
    def __init__(self, path, library):
        self.inputs, self.outputs, cells = read_netlist(path)
        self.cells = {cell.name: cell for cell in cells}
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell in cells:
            info = library.get(cell.master)
            if info is None:
                sys.exit(f"eco_diff: {path}: no Liberty for {cell.master}")
            for pin, net in cell.pins.items():
                direction = pin_direction(info, pin)
                if direction == "output":
                    self.driver[net] = (cell.name, pin)
                elif direction == "input":
                    self.loads[net].append((cell.name, pin))
        self.functions = {}
        self.signature = {}
        for port in self.inputs:
            self.signature[port] = random_value(f"port:{port}")

    def is_sequential(self, cell):
        return self.library[cell.master]["sequential"] or cell.master.startswith("fake")

    def source_value(self, cell, pin):
        """Value on an output of a register, clock gate, tie or macro."""
        master = cell.master
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        if master.startswith(("DFF", "SDF")) and pin == "QN":
            return ~random_value(f"register:{cell.name}") & MASK
        if master.startswith(("DFF", "SDF")) and pin == "Q":
            return random_value(f"register:{cell.name}")
        return random_value(f"source:{cell.name}/{pin}")

    def value(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current not in self.driver:
                self.signature[current] = random_value(f"undriven:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cells[name]
            info = self.library[cell.master]
            if self.is_sequential(cell) or not info["pins"][pin][1]:
                self.signature[current] = self.source_value(cell, pin)
                stack.pop()
                continue
            missing = [cell.pins[p] for p, (d, f) in info["pins"].items()
                       if d == "input" and p in cell.pins and cell.pins[p] not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            key = (cell.master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(info["pins"][pin][1])
            values = {p: self.signature[cell.pins[p]] for p, (d, f) in info["pins"].items()
                      if d == "input" and p in cell.pins}
            self.signature[current] = self.functions[key](values, MASK) & MASK
            stack.pop()
        return self.signature[net]

    def evaluate(self, leaf, mask):
        """Every net's value on patterns of its own, with leaf(key) giving the sources."""
        store = {port: leaf(f"port:{port}") for port in self.inputs}
        for net in self.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in store:
                    stack.pop()
                    continue
                if current not in self.driver:
                    store[current] = leaf(f"undriven:{current}")
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell = self.cells[name]
                info = self.library[cell.master]
                if self.is_sequential(cell) or not info["pins"][pin][1] or cell.master.startswith("TIE"):
                    if cell.master.startswith("TIEHI"):
                        store[current] = mask
                    elif cell.master.startswith("TIELO"):
                        store[current] = 0
                    elif cell.master.startswith(("DFF", "SDF")) and pin in ("Q", "QN"):
                        state = leaf(f"register:{name}")
                        store[current] = state if pin == "Q" else ~state & mask
                    else:
                        store[current] = leaf(f"source:{name}/{pin}")
                    stack.pop()
                    continue
                inputs = [p for p, (d, f) in info["pins"].items() if d == "input" and p in cell.pins]
                missing = [cell.pins[p] for p in inputs if cell.pins[p] not in store]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell.master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(info["pins"][pin][1])
                store[current] = self.functions[key]({p: store[cell.pins[p]] for p in inputs}, mask) & mask
                stack.pop()
        return store

    def clock_enable(self, register):
        """Signature of the enable of the clock gate in front of a register, or None."""
        net = register.pins.get("CLK")
        if net not in self.driver:
            return None
        gate = self.cells[self.driver[net][0]]
        if not gate.master.startswith("ICG"):
            return None
        enable = self.value(gate.pins["ENA"])
        if "SE" in gate.pins:
            enable |= self.value(gate.pins["SE"])
        return enable

    def next_state(self, register):
        """What a register holds after the edge, its clock gate included."""
        data = self.value(register.pins["D"])
        enable = self.clock_enable(register)
        if enable is None:
            return data
        state = random_value(f"register:{register.name}")
        return (enable & data) | (~enable & MASK & state)

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if cell.master.startswith(("DFF", "SDF"))}

    def combinational(self, name):
        cell = self.cells.get(name)
        return cell is not None and not self.is_sequential(cell) and not cell.master.startswith("TIE")


# CHANGE LIST
TCL_SPECIAL = re.compile(r'[\s{}\[\]$"\\;]')


def braces_balanced(text):
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                return False
    return depth == 0 and not escaped


def tcl_word(text):
    """A string as one Tcl list element that reads back to exactly the same bytes."""
    if text == "":
        return "{}"
    if not TCL_SPECIAL.search(text) and not text.startswith("#"):
        return text
    if "\n" not in text and "\r" not in text and braces_balanced(text):
        return "{" + text + "}"
    escapes = {"\n": "\\n", "\r": "\\r", "\t": "\\t"}
    return "".join(escapes.get(char, "\\" + char if TCL_SPECIAL.match(char) or char == "#" else char)
                   for char in text)


def tcl_value(value, indent=0):
    """Dicts become key and value pairs, lists their elements, None an empty string."""
    if value is None:
        return "{}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        return str(value)
    if isinstance(value, str):
        return tcl_word(value)
    if isinstance(value, dict):
        words = [item for key, element in value.items() for item in (tcl_word(str(key)), tcl_value(element, indent + 1))]
        pairs = [f"{words[i]} {words[i + 1]}" for i in range(0, len(words), 2)]
    else:
        pairs = [tcl_value(element, indent + 1) for element in value]
    if not pairs:
        return "{}"
    inline = "{" + " ".join(pairs) + "}"
    if len(inline) + 4 * indent <= 100 and "\n" not in inline:
        return inline
    pad = "    " * (indent + 1)
    return "{\n" + "".join(f"{pad}{pair}\n" for pair in pairs) + "    " * indent + "}"


def write_changes(path, changes):
    """The change list as one Tcl dict, a top-level key to a line."""
    lines = [f"{tcl_word(key)} {tcl_value(value)}" for key, value in changes.items()]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="change list, written as a Tcl dict")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--prefix", default="eco", help="start of the names of new cells and nets")
    parser.add_argument("--prove", nargs="*", default=[],
                        help="registers whose unchanged next state is proved, not only simulated")
    args = parser.parse_args()
    prefix = args.prefix

    library = read_liberty(args.liberty)
    frozen = Design(args.frozen, library)
    patched = Design(args.patched, library)

    # REGISTERS WHOSE NEXT STATE CHANGED
    frozen_registers = frozen.registers()
    patched_registers = patched.registers()
    solver = Solver({"f": frozen, "p": patched}, library)
    changed, added = [], []
    proved = 0
    for name, cell in sorted(patched_registers.items()):
        if name not in frozen_registers:
            added.append(name)
            continue
        if patched.next_state(cell) == frozen.next_state(frozen_registers[name]):
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.prove):
                continue
            if solver.equal(solver.next_state("p", cell), solver.next_state("f", frozen_registers[name])):
                proved += 1
                continue
        changed.append(name)
        gated = [design.clock_enable(register) is not None
                 for design, register in ((frozen, frozen_registers[name]), (patched, cell))]
        same_gate = gated == [False, False] or (all(gated) and solver.equal(
            solver.enable("p", cell), solver.enable("f", frozen_registers[name])))
        if not same_gate:
            sys.exit(f"eco_diff: {name} changed and its clock gating differs between the netlists")
    removed = sorted(set(frozen_registers) - set(patched_registers))

    # OTHER ENDPOINTS THAT MUST NOT CHANGE
    mismatches = []
    for port in patched.outputs:
        if patched.value(port) != frozen.value(port):
            mismatches.append(f"output {port}")
    for name, cell in patched.cells.items():
        if cell.master.startswith("fake"):
            other = frozen.cells.get(name)
            for pin, net in cell.pins.items():
                direction = pin_direction(library[cell.master], pin)
                if direction != "input" or pin in ("CLK", "clk"):
                    continue
                if other is None or pin not in other.pins:
                    mismatches.append(f"{name}/{pin} has no frozen counterpart")
                elif patched.value(net) != frozen.value(other.pins[pin]):
                    mismatches.append(f"{name}/{pin}")
    if removed:
        mismatches.extend(f"register {name} removed" for name in removed)

    # SIGNATURES THAT THE FROZEN NETLIST HAS
    for net in list(frozen.driver):
        frozen.value(net)
    by_signature = collections.defaultdict(list)
    for net, value in frozen.signature.items():
        if net in frozen.driver or net in frozen.inputs:
            by_signature[value].append(net)

    def candidates(net):
        """Frozen nets proved equal to a net of the patched netlist, best first."""
        value = patched.value(net)
        nets = by_signature.get(value, [])
        ranked = []
        for other in nets:
            if other in frozen.inputs:
                ranked.append((0, other))
                continue
            name, pin = frozen.driver[other]
            rank = 1 if frozen.cells[name].master.startswith(("DFF", "SDF")) else 2
            ranked.append((rank, other))
        found = []
        for rank, other in sorted(ranked):
            if not solver.equal(solver.term("p", net), solver.term("f", other)):
                continue
            if rank == 0:
                return {"port": other}
            name, pin = frozen.driver[other]
            found.append({"inst": name, "pin": pin, "net": other})
            if len(found) == 3:
                break
        return {"existing": found} if found else None

    def kind_of_gating(name):
        return frozen.clock_enable(frozen_registers[name]) is not None

    # CONES OF THE PATCHED NETLIST
    new_nets = {}
    new_cells = []
    registers_added = []
    copied = set()

    def reference(net):
        value = patched.value(net)
        if value == 0 and solver.equal(solver.term("p", net), "false"):
            return {"const": 0}
        if value == MASK and solver.equal(solver.term("p", net), "true"):
            return {"const": 1}
        found = candidates(net)
        if found is not None:
            return found
        if net not in patched.driver:
            sys.exit(f"eco_diff: net {net} of the patched netlist has no driver and no frozen match")
        name, pin = patched.driver[net]
        if name in added:
            return {"new": new_net(net)}
        if not patched.combinational(name):
            sys.exit(f"eco_diff: {name}/{pin} is a source the frozen netlist lacks")
        copy_cell(name)
        return {"new": new_net(net)}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{prefix}_n{len(new_nets)}"
        return new_nets[net]

    def copy_cell(name):
        if name in copied:
            return
        copied.add(name)
        cell = patched.cells[name]
        entry = {"name": f"{prefix}_g{len(copied) - 1}", "master": cell.master, "patched_name": name, "pins": {}}
        new_cells.append(entry)
        for pin, net in sorted(cell.pins.items()):
            direction = pin_direction(library[cell.master], pin)
            if direction == "output":
                entry["pins"][pin] = {"new": new_net(net)}
            else:
                entry["pins"][pin] = reference(net)

    for name in added:
        cell = patched_registers[name]
        entry = {"name": name, "master": cell.master, "clock": cell.pins.get("CLK"), "pins": {}}
        registers_added.append(entry)
    for entry in registers_added:
        cell = patched_registers[entry["name"]]
        entry["pins"]["QN"] = {"new": new_net(cell.pins["QN"])} if "QN" in cell.pins else None
        entry["pins"]["D"] = reference(cell.pins["D"])
    # A CHANGED REGISTER KEEPS ITS CONE WHERE IT CAN
    # Where the new next state only adds ones to the old (or only takes some away), the old data
    # net stays and one gate joins it with a net that the frozen netlist already has, alone or
    # with an added register's state. The cone is copied only where no such net is proved.
    frozen_nets = [net for net in frozen.signature if net in frozen.driver or net in frozen.inputs]

    def existing(net):
        if net in frozen.inputs:
            return {"port": net}
        name, pin = frozen.driver[net]
        return {"existing": [{"inst": name, "pin": pin, "net": net}]}

    def state_net(register):
        """A new net that carries an added register's state (not its inverted output)."""
        value = random_value(f"register:{register}")
        for net, alias in new_nets.items():
            if patched.value(net) == value:
                return alias
        cell = patched_registers[register]
        entry = {"name": f"{prefix}_g{len(copied)}", "master": "INVx1_ASAP7_75t_R",
                 "patched_name": None, "pins": {"A": {"new": new_net(cell.pins["QN"])}, "Y": None}}
        copied.add(entry["name"])
        output = f"{register}/Q"
        entry["pins"]["Y"] = {"new": new_net(output)}
        patched.signature[output] = value
        new_cells.append(entry)
        return new_nets[output]

    def patch(name):
        old_net = frozen_registers[name].pins["D"]
        new_data = patched_registers[name].pins["D"]
        old, new = frozen.value(old_net), patched.value(new_data)
        plus, minus = new & ~old & MASK, old & ~new & MASK
        if not plus and not minus:
            # The random patterns miss the difference (a wide decode, say), so the solver gives
            # patterns that show it, and both netlists are simulated on those alone.
            symbols = solver.support("p", new_data) | solver.support("f", old_net)
            models = solver.differences(solver.term("p", new_data), solver.term("f", old_net), symbols, 16)
            if not models:
                return None
            width = len(models)
            mask = (1 << width) - 1

            def leaf(key):
                symbol = "|" + key.replace("|", "_") + "|"
                return sum(1 << i for i, model in enumerate(models) if model.get(symbol, False))

            frozen_cases = frozen.evaluate(leaf, mask)
            patched_cases = patched.evaluate(leaf, mask)
            old_case, new_case = frozen_cases[old_net], patched_cases[new_data]
            plus_case, minus_case = new_case & ~old_case & mask, old_case & ~new_case & mask
            states = {register: leaf(f"register:{register}") for register in added}
            if plus_case and not minus_case:
                kind = "or"
                keep = lambda net, register: (plus_case & ~(frozen_cases[net] & (states[register] if register else mask))) == 0
            elif minus_case and not plus_case:
                kind = "and"
                keep = lambda net, register: register is None and (minus_case & frozen_cases[net]) == 0
            else:
                return None
            joins = [(net, None) for net in frozen_nets
                     if (kind == "or" and not frozen.signature[net] & ~new & MASK)
                     or (kind == "and" and not new & ~frozen.signature[net] & MASK
                         and not old & frozen.signature[net] & ~new & MASK)]
            if kind == "or":
                for register in added:
                    state = random_value(f"register:{register}")
                    joins += [(net, register) for net in frozen_nets
                              if not frozen.signature[net] & state & ~new & MASK]
            # A net of the patched netlist may serve too; its cone is then copied, which costs
            # gates but usually far fewer than the whole data cone.
            if kind == "or":
                patched_nets = [net for net in patched.driver if patched.combinational(patched.driver[net][0])]
                for register in [None] + added:
                    state = MASK if register is None else random_value(f"register:{register}")
                    state_case = mask if register is None else states[register]
                    joins += [(("p", net), register) for net in patched_nets
                              if not patched.value(net) & state & ~new & MASK
                              and not plus_case & ~(patched_cases[net] & state_case)]
            before = len(joins)
            joins = [join for join in joins if isinstance(join[0], tuple) or keep(*join)]
            print(f"eco_diff: {name}: {width} difference patterns, {bin(plus_case).count('1')} add and "
                  f"{bin(minus_case).count('1')} remove ones, {before} joining nets by simulation, {len(joins)} by the patterns",
                  file=sys.stderr)
            def rank(join):
                net, register = join
                if isinstance(net, tuple):
                    return (1, bin(patched.value(net[1])).count("1"), register is not None, net[1])
                return (0, bin(frozen.signature[net]).count("1"), register is not None, net)
            joins.sort(key=rank)
            return join_gate(name, old_net, new_data, kind, joins)
        if plus and not minus:
            joins = [(net, None) for net in frozen_nets
                     if not frozen.signature[net] & ~new & MASK and not plus & ~frozen.signature[net] & MASK]
            for register in added:
                state = random_value(f"register:{register}")
                joins += [(net, register) for net in frozen_nets
                          if not frozen.signature[net] & state & ~new & MASK
                          and not plus & ~(frozen.signature[net] & state) & MASK]
            kind = "or"
        elif minus and not plus:
            joins = [(net, None) for net in frozen_nets
                     if not new & ~frozen.signature[net] & MASK and not old & frozen.signature[net] & ~new & MASK]
            kind = "and"
        else:
            return None
        joins.sort(key=lambda join: (join[1] is not None, join[0]))
        return join_gate(name, old_net, new_data, kind, joins)

    def join_gate(name, old_net, new_data, kind, joins):
        for net, register in joins[:400]:
            term = solver.term("p", net[1]) if isinstance(net, tuple) else solver.term("f", net)
            if register is not None:
                term = f"(and {term} {solver.leaf('register:' + register)})"
            joined = f"({kind} {solver.term('f', old_net)} {term})"
            if not solver.equal(solver.term("p", new_data), joined):
                continue
            output = f"{prefix}_{name}/D"
            join_ref = reference(net[1]) if isinstance(net, tuple) else existing(net)
            if register is None:
                master = "OR2x2_ASAP7_75t_R" if kind == "or" else "AND2x2_ASAP7_75t_R"
                pins = {"A": existing(old_net), "B": join_ref}
            else:
                master = "AO21x1_ASAP7_75t_R"
                pins = {"A1": join_ref, "A2": {"new": state_net(register)}, "B": existing(old_net)}
            pins["Y"] = {"new": new_net(output)}
            entry = {"name": f"{prefix}_g{len(copied)}", "master": master, "patched_name": None, "pins": pins}
            copied.add(entry["name"])
            new_cells.append(entry)
            return {"new": new_nets[output]}
        return None

    rewire = []
    patched_registers_kept = []
    for name in changed:
        if kind_of_gating(name):
            target = None
        else:
            target = patch(name)
        if target is None:
            target = reference(patched_registers[name].pins["D"])
        else:
            patched_registers_kept.append(name)
        rewire.append({"inst": name, "pin": "D", "to": target})

    # CELLS OF THE FROZEN NETLIST THAT ONLY THE OLD CONES USE
    reused = set()

    def mark(ref):
        if ref and "existing" in ref:
            reused.add(ref["existing"][0]["inst"])

    for entry in new_cells + registers_added:
        for ref in entry["pins"].values():
            mark(ref)
    for entry in rewire:
        mark(entry["to"])
    dead = set()
    frontier = [frozen.driver[frozen_registers[name].pins["D"]][0] for name in changed
                if frozen_registers[name].pins["D"] in frozen.driver and name not in patched_registers_kept]
    while frontier:
        name = frontier.pop()
        if name in dead or name in reused or not frozen.combinational(name):
            continue
        cell = frozen.cells[name]
        alive = False
        for pin, net in cell.pins.items():
            if pin_direction(library[cell.master], pin) != "output":
                continue
            if net in frozen.outputs:
                alive = True
            for load, load_pin in frozen.loads.get(net, []):
                if load in dead:
                    continue
                if load in changed and load_pin == "D":
                    continue
                alive = True
        if alive:
            continue
        dead.add(name)
        for pin, net in cell.pins.items():
            if pin_direction(library[cell.master], pin) == "input" and net in frozen.driver:
                frontier.append(frozen.driver[net][0])
                for load, _ in frozen.loads.get(net, []):
                    pass

    result = {
        "frozen": args.frozen,
        "patched": args.patched,
        "signature_bits": WIDTH,
        "registers_changed": changed,
        "registers_added": registers_added,
        "cells_added": new_cells,
        "rewire": rewire,
        "cells_dead": sorted(dead),
        "mismatches": mismatches,
    }
    write_changes(args.changes, result)

    # PLAN
    masters = collections.Counter(entry["master"] for entry in new_cells)
    dead_masters = collections.Counter(frozen.cells[name].master for name in dead)
    with open(args.plan, "w") as out:
        out.write(f"frozen netlist:  {args.frozen} ({len(frozen.cells)} cells)\n")
        out.write(f"patched netlist: {args.patched} ({len(patched.cells)} cells)\n")
        out.write(f"registers proved unchanged: {proved} ({' '.join(args.prove)}); the others by signature\n")
        out.write(f"registers added: {len(added)}\n")
        for name in added:
            out.write(f"  {name}\n")
        out.write(f"registers with a new next state: {len(changed)}\n")
        for name in changed:
            out.write(f"  {name}\n")
        out.write(f"registers that keep their cone and take one joining gate: {len(patched_registers_kept)}\n")
        for name in patched_registers_kept:
            out.write(f"  {name}\n")
        out.write(f"logic cells added: {len(new_cells)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
        out.write(f"nets added: {len(new_nets)}\n")
        out.write(f"frozen cells left without loads: {len(dead)}\n")
        for name in sorted(dead):
            out.write(f"  {name} {frozen.cells[name].master}\n")
        out.write(f"endpoints that differ but must not: {len(mismatches)}\n")
        for item in mismatches:
            out.write(f"  {item}\n")
    print(open(args.plan).read(), end="")
    print(f"solver queries: {solver.queries}")
    if mismatches:
        sys.exit("eco_diff: endpoints outside the changed registers differ")


if __name__ == "__main__":
    main()
