"""Cell functions from Liberty: combinational functions, flip-flops, latches, clock gates and macros."""

import glob
import gzip
import os
import re


class LibertyError(Exception):
    pass


# function strings

TOKEN = re.compile(r"\s*(?:(\()|(\))|(!)|(')|([*&])|([+|])|(\^)|(\w+)|(\S))")


def parse_function(text):
    """Parse a Liberty function string into nested tuples: ('var', name), ('const', 0|1), ('not', e), ('and'|'or'|'xor', [e...])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.group(9):
            raise LibertyError(f"cannot read function '{text}'")
        position = match.end()
        kind = match.lastindex
        tokens.append((kind, match.group(kind)))
        while position < len(text) and text[position].isspace():
            position += 1

    index = 0

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def parse_or():
        nonlocal index
        terms = [parse_xor()]
        while peek() == 6:
            index += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        nonlocal index
        terms = [parse_and()]
        while peek() == 7:
            index += 1
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        nonlocal index
        terms = [parse_unary()]
        while True:
            if peek() == 5:
                index += 1
                terms.append(parse_unary())
            elif peek() in (1, 3, 8):
                # juxtaposition is an AND in Liberty
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        nonlocal index
        if peek() == 3:
            index += 1
            return ("not", parse_unary())
        kind = peek()
        if kind == 1:
            index += 1
            expression = parse_or()
            if peek() != 2:
                raise LibertyError(f"unbalanced parentheses in '{text}'")
            index += 1
        elif kind == 8:
            word = tokens[index][1]
            index += 1
            if word in ("0", "1"):
                expression = ("const", int(word))
            else:
                expression = ("var", word)
        else:
            raise LibertyError(f"cannot read function '{text}'")
        while peek() == 4:
            index += 1
            expression = ("not", expression)
        return expression

    if not tokens:
        raise LibertyError("empty function string")
    result = parse_or()
    if index != len(tokens):
        raise LibertyError(f"cannot read function '{text}'")
    return result


def variables(expression, found=None):
    found = [] if found is None else found
    if expression[0] == "var":
        if expression[1] not in found:
            found.append(expression[1])
    elif expression[0] == "not":
        variables(expression[1], found)
    elif expression[0] in ("and", "or", "xor"):
        for term in expression[1]:
            variables(term, found)
    return found


def evaluate(expression, values):
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return expression[1]
    if kind == "not":
        return 1 - evaluate(expression[1], values)
    results = [evaluate(term, values) for term in expression[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


def truth_table(expression, inputs):
    """Bit i of the result is the value for the input assignment whose bit k is inputs[k]."""
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> k) & 1 for k, name in enumerate(inputs)}
        if evaluate(expression, values):
            table |= 1 << row
    return table


def simple_kind(table, count):
    """Name the gate whose truth table this is, over all `count` inputs, or None."""
    rows = 1 << count
    full = (1 << rows) - 1
    candidates = {
        "AND": 1 << (rows - 1),
        "NAND": full ^ (1 << (rows - 1)),
        "OR": full ^ 1,
        "NOR": 1,
    }
    parity = 0
    for row in range(rows):
        if bin(row).count("1") & 1:
            parity |= 1 << row
    candidates["XOR"] = parity
    candidates["XNOR"] = full ^ parity
    if count == 1:
        candidates = {"BUF": 2, "INV": 1}
    for name, value in candidates.items():
        if table == value:
            return name
    return None


# Liberty group syntax

LIB_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|(\{)|(\})|(\()|(\))|(:)|(;)|(,)|([^\s{}():;,"]+))')


def tokenize(text):
    text = text.replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    length = len(text)
    tokens = []
    while True:
        match = LIB_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise LibertyError(f"cannot read Liberty text near '{text[position:position + 60]}'")
            break
        position = match.end()
        tokens.append(match.group(match.lastindex) if match.lastindex != 1 else match.group(1))
        if position >= length:
            break
    return tokens


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        value = self.attributes.get(name, default)
        if isinstance(value, str) and value.startswith('"'):
            return value[1:-1]
        return value


def parse_group(tokens, start):
    """Parse `kind (args) { ... }` starting at tokens[start]; return the group and the index after it."""
    kind = tokens[start]
    index = start + 1
    arguments = []
    if tokens[index] != "(":
        raise LibertyError(f"expected '(' after {kind}")
    index += 1
    while tokens[index] != ")":
        if tokens[index] != ",":
            arguments.append(tokens[index].strip('"'))
        index += 1
    index += 1
    group = Group(kind, arguments)
    if tokens[index] != "{":
        raise LibertyError(f"expected '{{' after {kind} ({', '.join(arguments)})")
    index += 1
    while tokens[index] != "}":
        name = tokens[index]
        following = tokens[index + 1]
        if following == ":":
            # a simple attribute holds one value, and some files leave out its semicolon
            group.attributes[name] = tokens[index + 2]
            index += 3
            if tokens[index] == ";":
                index += 1
        elif following == "(":
            # a complex attribute or a subgroup
            depth = 0
            probe = index + 1
            while True:
                if tokens[probe] == "(":
                    depth += 1
                elif tokens[probe] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                probe += 1
            if probe + 1 < len(tokens) and tokens[probe + 1] == "{":
                subgroup, index = parse_group(tokens, index)
                group.groups.append(subgroup)
            else:
                group.attributes[name] = [token.strip('"') for token in tokens[index + 2:probe] if token != ","]
                index = probe + 1
                if tokens[index] == ";":
                    index += 1
        else:
            raise LibertyError(f"cannot read Liberty statement at '{name} {following}'")
    return group, index + 1


# cell models

class Cell:
    """What the generator needs of one library cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "combinational"
        self.state = None
        self.next_state = None
        self.clock = None
        self.clear = None
        self.preset = None
        self.gate_clock = None
        self.gate_enables = []
        self.gate_enable_function = None
        self.bus_bits = {}
        self.clock_pins = set()

    def pin_direction(self, pin):
        if pin in self.outputs:
            return "output"
        if pin in self.inputs:
            return "input"
        return None

    def gate(self):
        """The single primitive of a one-output combinational cell, or None."""
        if self.kind != "combinational" or len(self.outputs) != 1:
            return None
        expression = self.functions[self.outputs[0]]
        inputs = variables(expression)
        if not inputs:
            return None
        return simple_kind(truth_table(expression, inputs), len(inputs)), inputs


def read_cell(group, bus_types):
    cell = Cell(group.arguments[0])
    internal = set()
    pins = []
    for pin in group.find("pin"):
        pins.append((pin.arguments[0], pin))
    for bus in group.find("bus"):
        name = bus.arguments[0]
        type_name = bus.get("bus_type")
        if type_name not in bus_types:
            raise LibertyError(f"{cell.name}: bus {name} has unknown bus_type {type_name}")
        first, last = bus_types[type_name]
        bits = list(range(first, last + 1)) if first <= last else list(range(first, last - 1, -1))
        cell.bus_bits[name] = bits
        direction = bus.get("direction")
        if direction not in ("input", "output"):
            raise LibertyError(f"{cell.name}: bus {name} has direction {direction}")
        for bit in bits:
            (cell.outputs if direction == "output" else cell.inputs).append(f"{name}[{bit}]")
    for name, pin in pins:
        direction = pin.get("direction")
        if direction == "internal":
            internal.add(name)
            continue
        if direction == "output":
            cell.outputs.append(name)
            if pin.get("function") is not None:
                cell.functions[name] = parse_function(pin.get("function"))
            elif pin.get("state_function") is not None:
                cell.functions[name] = parse_function(pin.get("state_function"))
        elif direction == "input":
            cell.inputs.append(name)
            if pin.get("clock") == "true":
                cell.clock_pins.add(name)
            if pin.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = name
            if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true":
                cell.gate_enables.append(name)
        else:
            raise LibertyError(f"{cell.name}: pin {name} has direction {direction}")

    flops = group.find("ff")
    latches = group.find("latch")
    tables = group.find("statetable")
    if group.get("clock_gating_integrated_cell") is not None:
        cell.kind = "clock_gate"
        if cell.gate_clock is None or len(cell.gate_enables) == 0 or len(tables) != 1:
            raise LibertyError(f"{cell.name}: clock gate without clock pin, enable pins or state table")
        cell.gate_enable_function = read_gate_table(cell, tables[0])
        cell.clock_pins.add(cell.gate_clock)
    elif flops:
        if len(flops) != 1:
            raise LibertyError(f"{cell.name}: more than one ff group")
        flop = flops[0]
        cell.kind = "flop"
        cell.state = flop.arguments
        cell.next_state = parse_function(flop.get("next_state"))
        cell.clock = parse_function(flop.get("clocked_on"))
        cell.clock_pins.update(variables(cell.clock))
        if flop.get("clear") is not None:
            cell.clear = parse_function(flop.get("clear"))
        if flop.get("preset") is not None:
            cell.preset = parse_function(flop.get("preset"))
    elif latches:
        cell.kind = "latch"
        cell.state = latches[0].arguments
        if latches[0].get("enable") is not None:
            cell.clock_pins.update(variables(parse_function(latches[0].get("enable"))))
    elif tables:
        raise LibertyError(f"{cell.name}: state table outside a clock gate is not supported")
    if cell.kind == "combinational" and any(output not in cell.functions for output in cell.outputs):
        # outputs without a function: a macro, which the generator treats as a black box
        cell.kind = "macro"
    if cell.kind == "flop" and any(output not in cell.functions for output in cell.outputs):
        raise LibertyError(f"{cell.name}: a flip-flop output has no function")
    return cell


def read_gate_table(cell, table):
    """Enable function of a latch-based clock gate, taken from the rows where its clock is low."""
    names = table.arguments[0].split()
    rows = table.get("table")
    if isinstance(rows, str):
        rows = rows.strip('"')
    if cell.gate_clock not in names:
        raise LibertyError(f"{cell.name}: state table does not name the clock pin")
    enables = [name for name in names if name != cell.gate_clock]
    if sorted(enables) != sorted(cell.gate_enables):
        raise LibertyError(f"{cell.name}: state table inputs {names} differ from the enable pins")
    value_of = {}
    for row in rows.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(names):
            raise LibertyError(f"{cell.name}: cannot read state table row '{row.strip()}'")
        levels = dict(zip(names, fields[0]))
        if levels[cell.gate_clock] != "L":
            continue
        key = tuple(levels[name] for name in enables)
        result = fields[2][0]
        if result not in ("L", "H") or any(level not in ("L", "H") for level in key):
            raise LibertyError(f"{cell.name}: unsupported state table row '{row.strip()}'")
        value_of[key] = 1 if result == "H" else 0
    if len(value_of) != 1 << len(enables):
        raise LibertyError(f"{cell.name}: state table does not cover every enable value")
    terms = []
    for key, value in value_of.items():
        if value:
            terms.append(("and", [("var", name) if level == "H" else ("not", ("var", name))
                                  for name, level in zip(enables, key)]))
    if not terms:
        return ("const", 0)
    return ("or", terms)


def choose_files(directory):
    """One corner of every library family in the folder: the typical one where it exists."""
    files = sorted(glob.glob(os.path.join(directory, "*.lib")) + glob.glob(os.path.join(directory, "*.lib.gz")))
    if not files:
        raise LibertyError(f"no Liberty files in {directory}")
    families = {}
    for path in files:
        name = os.path.basename(path)
        match = re.match(r"(.+?)_(TT|SS|FF)_(.+)$", name)
        if match:
            families.setdefault(match.group(1), []).append((match.group(2), match.group(3), path))
        else:
            families.setdefault(name, []).append(("", name, path))
    chosen = []
    for family, options in sorted(families.items()):
        rank = {"TT": 0, "": 0, "SS": 1, "FF": 2}
        options.sort(key=lambda option: (rank[option[0]], option[1]))
        chosen.append(options[0][2])
    return chosen


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)\s*\{", re.M)
BUS_TYPE = re.compile(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", re.S)


class Library:
    def __init__(self, directory, wanted):
        self.cells = {}
        self.files = []
        wanted = set(wanted)
        for path in choose_files(directory):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            bus_types = {}
            for match in BUS_TYPE.finditer(text):
                body = match.group(2)
                first = re.search(r"bit_from\s*:\s*(\d+)", body)
                last = re.search(r"bit_to\s*:\s*(\d+)", body)
                if first and last:
                    bus_types[match.group(1)] = (int(first.group(1)), int(last.group(1)))
            starts = list(CELL_START.finditer(text))
            used = False
            for position, match in enumerate(starts):
                name = match.group(1)
                if name not in wanted or name in self.cells:
                    continue
                end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
                tokens = tokenize(text[match.start():end])
                group, _ = parse_group(tokens, 0)
                self.cells[name] = read_cell(group, bus_types)
                used = True
            if used:
                self.files.append(os.path.basename(path))
        self.missing = sorted(wanted - set(self.cells))
