#!/usr/bin/env python3
"""Paths by which an asynchronous assertion of rst_n reaches a memory or a clock between clock edges.

The interface specification (section Reset) asserts rst_n asynchronously. This check reads a flat gate-level
netlist and lists every path through logic alone, with no register in between, from the port rst_n, or from a
register that the port clears or sets asynchronously, to:

  * an input pin of an SRAM macro (clock, enable, write enable, address, data),
  * the enable or test enable of a clock gate cell,
  * a clock pin of any register, latch or macro,
  * an input of a register that makes a clock: one whose output reaches a clock pin through logic and clock gates.

Any such path fails the check, as does a netlist in which it finds no rst_n port, no asynchronously cleared
register, no SRAM, no clock gate or no clock-making register, since the check would then prove nothing.

Usage: reset_reach.py NETLIST REPORT [--expect-srams N]
Exit 0: no path; 1: paths listed in REPORT; 2: the netlist cannot serve the check.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import Netlist  # noqa: E402

SRAM = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
ASYNC_PINS = {"RESETN", "SETN", "RESET", "SET", "CLEAR", "PRESET"}
CLOCK_PINS = {"CLK", "clk", "CLKN"}
GATE_ENABLE_PINS = {"ENA", "SE"}


def fail(message):
    print(f"reset_reach: {message}", file=sys.stderr)
    sys.exit(2)


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        # nets that an assign makes equal to a net: forward through 'assign left = right'
        self.followers = {}
        for left, right in netlist.aliases.items():
            self.followers.setdefault(right, []).append(left)

    def same_nets(self, net):
        found = [net]
        index = 0
        while index < len(found):
            for follower in self.followers.get(found[index], []):
                if follower not in found:
                    found.append(follower)
            index += 1
        return found

    def loads(self, net):
        result = []
        for name in self.same_nets(net):
            result.extend(self.netlist.loads.get(name, []))
        return result

    def forward(self, start_nets):
        """Breadth-first through combinational cells: each reached (cell, pin) of a sequential cell or macro,
        with the chain of cells that led to it."""
        netlist = self.netlist
        came_from = {}
        queue = []
        for net in start_nets:
            if net not in came_from:
                came_from[net] = None
                queue.append(net)
        reached = []
        index = 0
        while index < len(queue):
            net = queue[index]
            index += 1
            for cell, pin in self.loads(net):
                if netlist.kind(cell) == "sequential":
                    reached.append((cell, pin, net))
                    continue
                for out in netlist.output_nets(cell):
                    if out not in came_from:
                        came_from[out] = (net, cell)
                        queue.append(out)
        return reached, came_from

    def chain(self, came_from, net):
        cells = []
        while came_from.get(net):
            net, cell = came_from[net]
            cells.append(cell)
        return list(reversed(cells))

    def backward_registers(self, start_nets):
        """Registers whose outputs reach the given nets through combinational cells and clock gates."""
        netlist = self.netlist
        seen = set()
        queue = list(start_nets)
        registers = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver(net)
            if driver is None:
                continue
            cell, pin = driver
            cell_type = netlist.cells[cell][0]
            if CLOCK_GATE.match(cell_type):
                queue.extend(netlist.cells[cell][1].get("CLK", []))
                continue
            if netlist.kind(cell) == "sequential":
                if not SRAM.match(cell_type):
                    registers.add(cell)
                continue
            queue.extend(netlist.input_nets(cell))
        return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--port", default="rst_n")
    parser.add_argument("--expect-srams", type=int, default=None)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    graph = Graph(netlist)
    if netlist.ports.get(args.port) != "input":
        fail(f"no input port {args.port} in {args.netlist}")

    srams = sorted(name for name, (cell_type, _) in netlist.cells.items() if SRAM.match(cell_type))
    gates = sorted(name for name, (cell_type, _) in netlist.cells.items() if CLOCK_GATE.match(cell_type))
    if not srams:
        fail("no SRAM macro in the netlist")
    if args.expect_srams is not None and len(srams) != args.expect_srams:
        fail(f"{len(srams)} SRAM macros, {args.expect_srams} expected")
    if not gates:
        fail("no clock gate cell in the netlist")

    # Registers that rst_n clears or sets asynchronously
    reached, came_from = graph.forward([args.port])
    sources = sorted({cell for cell, pin, _ in reached if pin in ASYNC_PINS})
    if not sources:
        fail(f"no register that {args.port} clears asynchronously")

    # Registers that make a clock: their outputs reach a clock pin
    clock_nets = []
    for name, (cell_type, pins) in netlist.cells.items():
        if netlist.kind(name) == "sequential":
            for pin in CLOCK_PINS:
                clock_nets.extend(pins.get(pin, []))
    makers = sorted(graph.backward_registers(clock_nets))
    if not makers:
        fail("no register that makes a clock")

    def endpoint_class(cell, pin):
        cell_type = netlist.cells[cell][0]
        if SRAM.match(cell_type):
            return "SRAM input"
        if CLOCK_GATE.match(cell_type) and pin in GATE_ENABLE_PINS:
            return "clock gate enable"
        if pin in CLOCK_PINS:
            return "clock pin"
        if cell in makers and pin not in ASYNC_PINS:
            return "input of a clock-making register"
        return None

    findings = []
    start_points = [(args.port, [args.port])]
    for source in sources:
        start_points.append((source, netlist.output_nets(source)))
    for source, nets in start_points:
        reached, came_from = graph.forward(nets)
        for cell, pin, net in reached:
            kind = endpoint_class(cell, pin)
            if kind is None:
                continue
            if source == args.port and pin in ASYNC_PINS:
                continue
            through = graph.chain(came_from, net)
            findings.append((source, kind, f"{cell}/{pin}", through))

    with open(args.report, "w") as out:
        out.write(f"# reset_reach: {args.netlist}\n")
        out.write(f"port: {args.port}\n")
        out.write(f"asynchronously cleared registers: {len(sources)}\n")
        for source in sources:
            out.write(f"  {source}\n")
        out.write(f"registers that make a clock: {len(makers)}\n")
        for maker in makers:
            out.write(f"  {maker}\n")
        out.write(f"SRAM macros: {len(srams)}, clock gates: {len(gates)}\n")
        out.write(f"paths: {len(findings)}\n")
        for source, kind, endpoint, through in sorted(findings):
            out.write(f"  {source} -> {endpoint} ({kind}), {len(through)} cells: {' '.join(through)}\n")
        out.write(f"result: {'FAIL' if findings else 'PASS'}\n")
    print(f"reset_reach: {len(findings)} paths from {args.port} and {len(sources)} asynchronously cleared "
          f"registers to SRAM inputs, clock gate enables, clock pins and {len(makers)} clock-making registers: "
          f"{'FAIL' if findings else 'PASS'} ({args.report})")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
