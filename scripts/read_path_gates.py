#!/usr/bin/env python3
"""Gates of the register read path: the combinational cone in front of the read data registers.

The cone of a register bit is every combinational cell behind its D pin, back to registers, clock
gates, SRAMs, ports and constants (scan and enable pins are left out). For each netlist the script
counts the cells of all bits' cones together, those that reach more than one bit (the shared
decode), those that also drive logic outside the cone, and the cells named with an ECO's prefix.
With Liberty files it also counts the cone's logic gates whose function, or its complement, some
logic gate outside the cone computes too: every register, SRAM and port output takes a random word
(1,024 patterns) and the cells' functions come from the Liberty views.

    python3 scripts/read_path_gates.py --netlist m128-rails=build/rre-m128-rails/8_final.v ... --out gates.rst
"""

import argparse
import csv
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import CONSTANTS, OUTPUT_PINS, Netlist  # noqa: E402
from eco_cones import read_functions  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1
DATA_PINS = ("D",)
INVERTER = re.compile(r"^(INV|CKINV)")


def random_word(key):
    digest = b"".join(hashlib.sha256(f"{key}/{part}".encode()).digest() for part in range(WIDTH // 256))
    return int.from_bytes(digest, "little") & MASK


def cone_of(netlist, register):
    """Combinational cells behind a register's data pin, and the registers and ports at its edge."""
    cells = set()
    edge = set()
    stack = [net for pin in DATA_PINS for net in netlist.cells[register][1].get(pin, [])]
    if not stack:
        sys.exit(f"read_path_gates: {register} has no D pin in {netlist.path}")
    while stack:
        net = stack.pop()
        driver = netlist.driver(net)
        if driver is None:
            if net not in CONSTANTS:
                edge.add(net)
            continue
        cell = driver[0]
        if cell in cells:
            continue
        if netlist.kind(cell) == "sequential":
            edge.add(cell)
            continue
        cells.add(cell)
        stack.extend(netlist.input_nets(cell))
    return cells, edge


class Simulator:
    """Random words on every net, from the cells' Liberty functions."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        driver = self.netlist.driver(net)
        if driver is None:
            return random_word(f"port {net}")
        cell, pin = driver
        if self.netlist.kind(cell) == "sequential":
            return random_word(f"cell {cell} {pin} {self.netlist.cells[cell][1][pin].index(net)}")
        return None

    def output(self, cell, pin):
        """Word of a combinational cell's output pin, working back through its inputs without recursion."""
        net = self.netlist.cells[cell][1][pin][0]
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            word = self.leaf(net)
            if word is not None:
                self.values[net] = word
                stack.pop()
                continue
            driver_cell, driver_pin = self.netlist.driver(net)
            cell_type, pins = self.netlist.cells[driver_cell]
            inputs = {name: nets[0] for name, nets in pins.items() if name not in OUTPUT_PINS}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if cell_type not in self.functions or driver_pin not in self.functions[cell_type]:
                sys.exit(f"read_path_gates: no Liberty function for {cell_type}/{driver_pin}")
            self.values[net] = eval(self.functions[cell_type][driver_pin], {},
                                    {name: self.values[input_net] for name, input_net in inputs.items()}) & MASK
            stack.pop()
        return self.values[self.netlist.cells[cell][1][pin][0]]


def measure(label, path, pattern, prefix, functions):
    if not os.path.isfile(path):
        sys.exit(f"read_path_gates: no netlist at {path}")
    netlist = Netlist(path)
    registers = sorted((name for name in netlist.cells if pattern.fullmatch(name) and netlist.kind(name) == "sequential"),
                       key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if not registers:
        sys.exit(f"read_path_gates: no register of {path} matches {pattern.pattern}")
    cones = {}
    edges = set()
    for register in registers:
        cones[register], edge = cone_of(netlist, register)
        edges |= edge
    union = set().union(*cones.values())
    reach = {cell: sum(cell in cone for cone in cones.values()) for cell in union}
    shared = {cell for cell, count in reach.items() if count > 1}
    inside = union | set(registers)
    outside_loads = {cell for cell in union
                     if any(load not in inside for net in netlist.output_nets(cell) for load, _ in netlist.loads.get(net, []))}
    logic = {cell for cell in union if netlist.kind(cell) == "logic"}
    result = {
        "netlist": label,
        "path": path,
        "registers": len(registers),
        "cells": len(union),
        "logic": len(logic),
        "buffers": sum(netlist.kind(cell) == "buffer" for cell in union),
        "ties": sum(netlist.kind(cell) == "tie" for cell in union),
        "shared_cells": len(shared),
        "shared_logic": len(shared & logic),
        "outside_cells": len(outside_loads),
        "outside_logic": len(outside_loads & logic),
        "eco_cells": sum(cell.startswith(prefix) for cell in union) if prefix else 0,
        "edge_registers": sum(1 for item in edges if item in netlist.cells),
        "edge_ports": sum(1 for item in edges if item not in netlist.cells),
        "bit_min": min(len(cone) for cone in cones.values()),
        "bit_max": max(len(cone) for cone in cones.values()),
        "duplicated_logic": "",
        "duplicated_inverters": "",
    }
    if functions:
        # Buffers and inverters that the cone drives carry its own functions on, so they are no match.
        downstream = set()
        nets = [net for cell in union for net in netlist.output_nets(cell)]
        while nets:
            for load, _ in netlist.loads.get(nets.pop(), []):
                if load not in inside and load not in downstream and netlist.kind(load) == "buffer":
                    downstream.add(load)
                    nets.extend(netlist.output_nets(load))
        simulator = Simulator(netlist, functions)
        elsewhere = set()
        for cell, (cell_type, pins) in netlist.cells.items():
            if cell in union or cell in downstream or netlist.kind(cell) not in ("logic", "buffer"):
                continue
            for pin in pins:
                if pin in OUTPUT_PINS:
                    word = simulator.output(cell, pin)
                    elsewhere.update((word, word ^ MASK))
        duplicated = set()
        for cell in union:
            if netlist.kind(cell) == "buffer" and not INVERTER.match(netlist.cells[cell][0]):
                continue
            if any(simulator.output(cell, pin) in elsewhere for pin in netlist.cells[cell][1] if pin in OUTPUT_PINS):
                duplicated.add(cell)
        result["duplicated_logic"] = len(duplicated & logic)
        result["duplicated_inverters"] = len(duplicated - logic)
    print(f"read_path_gates: {label}: {len(registers)} registers, {len(union)} cells ({len(logic)} logic), "
          f"{len(shared)} on more than one bit, {len(outside_loads)} driving logic outside, {result['eco_cells']} ECO copies"
          + (f", {result['duplicated_logic']} logic gates and {result['duplicated_inverters']} inverters duplicated outside"
             if functions else ""))
    return result


COLUMNS = [
    ("registers", "Read data registers"),
    ("cells", "Cone cells, all bits together"),
    ("logic", "  logic gates"),
    ("buffers", "  buffers and inverters"),
    ("ties", "  tie cells"),
    ("bit_min", "Cells behind one bit, least"),
    ("bit_max", "Cells behind one bit, most"),
    ("shared_cells", "Cells on more than one bit (shared decode)"),
    ("shared_logic", "  logic gates among them"),
    ("outside_cells", "Cells also driving logic outside the cone"),
    ("outside_logic", "  logic gates among them"),
    ("eco_cells", "ECO copies (prefix)"),
    ("duplicated_logic", "Logic gates whose function a cell outside also computes"),
    ("duplicated_inverters", "Inverters whose function a cell outside also computes"),
    ("edge_registers", "Registers at the cone's edge"),
    ("edge_ports", "Ports at the cone's edge"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=PATH, once for each netlist")
    parser.add_argument("--registers", default=r"u_regs\.rsp_data\[\d+\].*", help="read data registers (regular expression)")
    parser.add_argument("--eco-prefix", default="eco_rails_", help="name prefix of an ECO's copied cells")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files (globs) with the cells' functions")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--csv", required=True, help="CSV table")
    arguments = parser.parse_args()

    pattern = re.compile(arguments.registers)
    functions = read_functions(arguments.liberty) if arguments.liberty else None
    results = []
    for item in arguments.netlist:
        if "=" not in item:
            sys.exit(f"read_path_gates: --netlist takes LABEL=PATH, not {item}")
        label, path = item.split("=", 1)
        results.append(measure(label, path, pattern, arguments.eco_prefix, functions))
    counts = {result["registers"] for result in results}
    if len(counts) != 1:
        sys.exit(f"read_path_gates: the netlists have {sorted(counts)} read data registers")

    with open(arguments.csv, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(results[0]))
        writer.writeheader()
        writer.writerows(results)
    rows = [["Figure"] + [result["netlist"] for result in results]]
    for key, text in COLUMNS:
        if key.startswith("duplicated") and not functions:
            continue
        rows.append([text] + [str(result[key]) for result in results])
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.out, "w") as table:
        table.write(f"Cone in front of the read data registers ({arguments.registers}), D pins only, back to registers,\n"
                    "clock gates, SRAMs, ports and constants.\n\n")
        for result in results:
            table.write(f"* {result['netlist']}: {result['path']}\n")
        table.write("\n" + rule + "\n")
        for index, row in enumerate(rows):
            table.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            if index == 0:
                table.write(rule + "\n")
        table.write(rule + "\n")
    print(open(arguments.out).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
