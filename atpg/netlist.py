"""Flat structural Verilog: ports, instances with named connections and assigns."""

import re


class NetlistError(Exception):
    pass


CONSTANT = re.compile(r"^1'[bh]([01])$")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)\s*(,|$)", re.S)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s?|[^=\s]+)$", re.S)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_concatenation(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"cannot read concatenation '{text[:60]}'")
        parts = re.findall(r"\\\S+\s|[^,\s]+", text[1:-1])
        return [bit for part in parts for bit in split_concatenation(part)]
    constant = CONSTANT.match(text)
    if constant:
        return [f"1'b{constant.group(1)}"]
    if text.startswith("\\"):
        return [unescape(text)]
    if not re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", text):
        raise NetlistError(f"cannot read net '{text[:60]}'")
    return [text]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.directions = {}
        self.instances = {}
        self.order = []
        self.aliases = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*(\((.*?)\))?\s*;", text, re.S)
        if not header or text.count("endmodule") != 1:
            raise NetlistError(f"{path}: expected exactly one flat module")
        self.module = unescape(header.group(1))
        body = text[header.end():text.rindex("endmodule")]
        if text[text.rindex("endmodule") + len("endmodule"):].strip():
            raise NetlistError(f"{path}: text after endmodule")
        # split on semicolons outside escaped names
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;|\S[^;]*$", body)
        for statement in statements:
            statement = statement.strip()
            if statement.endswith(";"):
                statement = statement[:-1].strip()
            else:
                raise NetlistError(f"{path}: statement without semicolon '{statement[:80]}'")
            if statement:
                self.read_statement(statement)
        if not self.instances:
            raise NetlistError(f"{path}: no instances")

    def read_statement(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind = declaration.group(1)
            names = [unescape(name) for name in re.findall(r"\\\S+\s?|[^,\s]+", declaration.group(4))]
            if kind == "inout":
                raise NetlistError(f"{self.path}: inout port {names[0]} is not supported")
            if kind == "wire":
                return
            for name in names:
                if declaration.group(2) is not None:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                for bit in bits:
                    self.ports.append(bit)
                    self.directions[bit] = kind
            return
        if statement.startswith("assign"):
            match = ASSIGN.match(statement)
            if not match:
                raise NetlistError(f"{self.path}: cannot read '{statement[:80]}'")
            left, right = unescape(match.group(1)), split_concatenation(match.group(2))
            if len(right) != 1:
                raise NetlistError(f"{self.path}: cannot read '{statement[:80]}'")
            self.aliases[left] = right[0]
            return
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{self.path}: cannot read '{statement[:80]}'")
        cell_type, name, connections = match.group(1), unescape(match.group(2)), match.group(3).strip()
        pins = {}
        position = 0
        while position < len(connections):
            found = CONNECTION.match(connections, position)
            if not found or found.end() == position:
                raise NetlistError(f"{self.path}: cannot read connections of {name} near "
                                   f"'{connections[position:position + 60]}'")
            pin = found.group(1)
            if pin in pins:
                raise NetlistError(f"{self.path}: pin {pin} of {name} connected twice")
            pins[pin] = split_concatenation(found.group(2))
            position = found.end()
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} defined twice")
        self.instances[name] = (cell_type, pins)
        self.order.append(name)

    def resolve(self, net):
        """Follow assigns to the net that carries the value."""
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"{self.path}: assign loop through {net}")
            seen.add(net)
            net = self.aliases[net]
        return net
