"""Flat gate-level netlist (synthesis or layout) as cells, net drivers and net loads."""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
CONSTANTS = {"1'b0", "1'h0", "1'b1", "1'h1"}


def split_bits(text):
    """The nets of a connection: one net, a bit select or a concatenation, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        # an assign joins two nets: the left one is driven through the right one
        self.aliases = {}
        self.read(path)
        if not self.cells:
            sys.exit(f"netlist_reader: no cells read from {path}")
        self.drivers = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.drivers:
                            sys.exit(f"netlist_reader: net {net} has two drivers in {path}")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if "module" not in text or "endmodule" not in text:
            sys.exit(f"netlist_reader: {path} holds no module")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                match = re.match(r"\[(\d+):(\d+)\]\s*(.+)", words[1].strip())
                if match:
                    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = words[0]
                else:
                    self.ports[net_name(words[1])] = words[0]
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
                if not match:
                    sys.exit(f"netlist_reader: cannot read '{statement[:80]}' of {path}")
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"netlist_reader: cannot read '{statement[:80]}' of {path}")
            cell_type, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
                pins[pin] = [net_name(bit) for bit in split_bits(net)]
            self.cells[name] = (cell_type, pins)

    def kind(self, name):
        cell_type = self.cells[name][0]
        if SEQUENTIAL.match(cell_type):
            return "sequential"
        if TIE.match(cell_type):
            return "tie"
        if BUFFER.match(cell_type):
            return "buffer"
        return "logic"

    def driver(self, net):
        """The cell and pin that drive a net, through assigns; None for a port, a constant or an open net."""
        seen = set()
        while net not in self.drivers and net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net)

    def input_nets(self, name, skip=()):
        cell_type, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin not in OUTPUT_PINS and pin not in skip for net in nets]

    def output_nets(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]
