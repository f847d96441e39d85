#!/usr/bin/env python3
"""Functional ECO: the registers that a patch adds or changes, and their fan-in cones.

Both netlists are flat synthesis results of the same design. A register is matched by name, and
the function of its cone is compared by simulation: every register, macro and clock gate output
and every input port takes the same random words in both netlists (16,384 patterns), and the cell
functions come from the kit's Liberty. Synthesis restructures much of the design between two runs,
so the cones' structure cannot be compared. A register whose next state differs on some pattern, or
that the base lacks, is changed or new, and the gates of its cone in the new netlist are what the
layout must gain. Equal words on 16,384 random patterns do not prove two cones equal: the equivalence
run on the ECO's result does. The result is written as JSON.
"""

import glob
import gzip

import argparse
import hashlib
import json
import re
import sys
import threading

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "H", "L"}
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def read_functions(patterns):
    """Output pin functions of every cell in the Liberty files, as Python expressions on ints."""
    functions = {}
    for pattern in patterns:
        paths = glob.glob(pattern)
        if not paths:
            sys.exit(f"eco_cones: no Liberty file matches {pattern}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as text:
                for line in text:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def random_word(key):
    """The same random word for the same key in both netlists."""
    digest = b"".join(hashlib.sha256(f"{key}/{part}".encode()).digest() for part in range(WIDTH // 256))
    return int.from_bytes(digest, "little") & MASK
CLOCK_PINS = {"CLK", "clk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def is_output(cell_type, pin):
    if cell_type.startswith("TIEHI"):
        return pin == "H"
    if cell_type.startswith("TIELO"):
        return pin == "L"
    return pin in OUTPUT_PINS


def register_key(name):
    """A register's name without the cell-kind suffix that synthesis gives it ($_DFF_P_, $_SDFF_PP0_),
    which can differ between two runs on the same RTL."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def function_of(cell_type):
    """A cell's function without its drive and threshold flavor (NAND2x1p5_ASAP7_75t_R is NAND2)."""
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$", "", cell_type)


def split_bits(text):
    """The nets of a connection: one net, a bit select or a concatenation, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.read(path)
        self.drivers = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if is_output(cell_type, pin):
                        if net in self.drivers:
                            sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                        self.drivers[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                rest = words[1].strip()
                match = re.match(r"\[(\d+):(\d+)\]\s*(.+)", rest)
                if match:
                    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = words[0]
                else:
                    self.ports[rest] = words[0]
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                sys.exit(f"eco_cones: {path} has an assign statement, which this script does not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco_cones: cannot read the statement '{statement[:80]}' of {path}")
            cell_type, name, connections = match.group(1), match.group(2), match.group(3)
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
                pins[pin] = [self.net_name(bit) for bit in split_bits(net)]
            self.cells[name] = (cell_type, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        return text[1:].strip() if text.startswith("\\") else text

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def cone_hashes(self, functions):
        """Simulated words of every input pin of every sequential cell but its clock."""
        memo = {}

        def net_hash(net):
            if net in memo:
                return memo[net]
            if net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = MASK
            elif net not in self.drivers:
                if net not in self.ports:
                    sys.exit(f"eco_cones: net {net} has no driver")
                result = random_word(f"port {net}")
            else:
                cell, pin = self.drivers[net]
                cell_type, pins = self.cells[cell]
                if self.sequential(cell):
                    result = random_word(f"cell {register_key(cell)} {pin}")
                else:
                    if cell_type not in functions or pin not in functions[cell_type]:
                        sys.exit(f"eco_cones: no Liberty function for {cell_type}/{pin}")
                    values = {p: net_hash(nets[0]) for p, nets in pins.items() if not is_output(cell_type, p)}
                    result = eval(functions[cell_type][pin], {}, values) & MASK
            memo[net] = result
            return result

        hashes = {}
        for name, (cell_type, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            items = []
            for pin, nets in sorted(pins.items()):
                if is_output(cell_type, pin) or pin in CLOCK_PINS:
                    continue
                items.append((pin, tuple(net_hash(net) for net in nets)))
            key = register_key(name)
            if key in hashes:
                sys.exit(f"eco_cones: two sequential cells are named {key} but for their suffix")
            digest = hashlib.sha1()
            for pin, words in items:
                digest.update(pin.encode())
                for word in words:
                    digest.update(word.to_bytes(WIDTH // 8, "little"))
            hashes[key] = (name, function_of(cell_type), digest.hexdigest())
        return hashes

    def fan_in(self, name):
        """Gates behind the data inputs of a sequential cell, up to sequential cells and ports."""
        cell_type, pins = self.cells[name]
        stack = [net for pin, nets in pins.items() if not is_output(cell_type, pin) and pin not in CLOCK_PINS
                 for net in nets]
        gates = set()
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or self.sequential(driver[0]) or driver[0] in gates:
                continue
            gates.add(driver[0])
            gate_type, gate_pins = self.cells[driver[0]]
            stack.extend(n for p, nets in gate_pins.items() if not is_output(gate_type, p) for n in nets)
        return gates


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def write_tcl(result, path):
    """Lists and dicts in braces; the names hold no braces or backslashes."""
    with open(path, "w") as tcl:
        tcl.write("# generated by scripts/eco_cones.py\n")
        tcl.write(f"set eco_new_registers {tcl_list(result['registers']['new'])}\n")
        tcl.write("set eco_changed_registers {" + " ".join(
            "{" + name + "} {" + base + "}" for name, base in result["registers"]["base_names"].items()) + "}\n")
        tcl.write("set eco_cells {\n")
        for name, cell in sorted(result["cells"].items()):
            pins = " ".join("{" + pin + "} {" + net + "}" for pin, net in sorted(cell["pins"].items()))
            tcl.write(f"  {{{name}}} {{{cell['type']} {{{pins}}} {tcl_list(cell['outputs'])}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_boundary {\n")
        for net, item in sorted(result["boundary"].items()):
            if item["kind"] == "cell":
                value = f"cell {{{item['base_cell']}}} {{{item['pin']}}}"
            elif item["kind"] == "port":
                value = f"port {{{item['port']}}}"
            else:
                value = f"constant {item['value']}"
            tcl.write(f"  {{{net}}} {{{value}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_changed_inputs {\n")
        for name, pins in sorted(result["changed_inputs"].items()):
            pairs = " ".join("{" + pin + "} {" + net + "}" for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{name}}} {{{pairs}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_clock_peers {\n")
        for name, names in sorted(result["clock_peers"].items()):
            tcl.write(f"  {{{name}}} {tcl_list(names)}\n")
        tcl.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--out", required=True, help="JSON result")
    parser.add_argument("--tcl", help="the same result as Tcl variables, for the layout's ECO script")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files (globs) with the cells' functions")
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)
    functions = read_functions(args.liberty)
    base_hashes = base.cone_hashes(functions)
    new_hashes = new.cone_hashes(functions)

    added_keys = sorted(key for key in new_hashes if key not in base_hashes)
    removed = sorted(key for key in base_hashes if key not in new_hashes)
    changed_keys = sorted(key for key in new_hashes if key in base_hashes and new_hashes[key][1:] != base_hashes[key][1:])
    retyped = [key for key in changed_keys if new_hashes[key][1] != base_hashes[key][1]]
    added = [new_hashes[key][0] for key in added_keys]
    changed = [new_hashes[key][0] for key in changed_keys]
    base_name = {new_hashes[key][0]: base_hashes[key][0] for key in new_hashes if key in base_hashes}
    if removed:
        sys.exit(f"eco_cones: the patch removes sequential cells, which this ECO does not handle: {removed[:5]}")
    if retyped:
        sys.exit(f"eco_cones: sequential cells change type, which this ECO does not handle: {retyped[:5]}")
    if not added and not changed:
        sys.exit("eco_cones: the netlists have the same registers and cones, so there is nothing to change")

    gates = set()
    for name in added + changed:
        gates |= new.fan_in(name)
    cells = {}
    for name in sorted(gates | set(added)):
        cell_type, pins = new.cells[name]
        cells[name] = {"type": cell_type,
                       "pins": {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1},
                       "outputs": sorted(pin for pin in pins if is_output(cell_type, pin))}
        if any(len(nets) != 1 for nets in pins.values()):
            sys.exit(f"eco_cones: {name} ({cell_type}) has a bus pin, which the ECO does not copy")

    # nets that the copied cells read and that no copied cell drives: the cone's boundary
    boundary = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in cell["outputs"] or (pin in CLOCK_PINS and new.sequential(name)):
                continue
            driver = new.drivers.get(net)
            if driver is not None and driver[0] in cells:
                continue
            if driver is not None:
                boundary[net] = {"kind": "cell", "cell": driver[0], "pin": driver[1],
                                 "type": new.cells[driver[0]][0]}
            elif net in new.ports:
                boundary[net] = {"kind": "port", "port": net}
            elif net.startswith("1'"):
                boundary[net] = {"kind": "constant", "value": net[-1]}
            else:
                sys.exit(f"eco_cones: net {net} into the cone has no driver")
    for net, item in boundary.items():
        if item["kind"] == "cell" and not new.sequential(item["cell"]):
            sys.exit(f"eco_cones: boundary net {net} comes from the gate {item['cell']}, not a register or port")
        if item["kind"] == "cell":
            if item["cell"] not in base_name:
                sys.exit(f"eco_cones: boundary cell {item['cell']} is not in the base netlist")
            item["base_cell"] = base_name[item["cell"]]

    # the base's gates that only the changed registers' old cones use: what the layout may sweep
    old = set()
    for key in changed_keys:
        old |= base.fan_in(base_hashes[key][0])
    kept = set()
    for key in base_hashes:
        if key not in changed_keys:
            kept |= base.fan_in(base_hashes[key][0])
    for port, direction in base.ports.items():
        if direction == "output":
            driver = base.drivers.get(port)
            stack = [port]
            while stack:
                net = stack.pop()
                driver = base.drivers.get(net)
                if driver is None or base.sequential(driver[0]) or driver[0] in kept:
                    continue
                kept.add(driver[0])
                gate_type, gate_pins = base.cells[driver[0]]
                stack.extend(n for p, nets in gate_pins.items() if not is_output(gate_type, p) for n in nets)
    swept = sorted(old - kept)

    # what the layout's nets can change by, for the ECO's goals: the copied cells' outputs, and the old
    # cones' outputs and input nets (an input net of a swept gate loses a load)
    copied_outputs = sum(len(cell["outputs"]) for cell in cells.values())
    old_outputs = 0
    old_inputs = set()
    for name in old:
        cell_type, pins = base.cells[name]
        for pin, nets in pins.items():
            if is_output(cell_type, pin):
                old_outputs += len(nets)
            else:
                old_inputs.update(nets)

    result = {
        "registers": {"new": added, "changed": changed, "base_names": {name: base_name[name] for name in changed}},
        "cells": cells,
        "boundary": boundary,
        "changed_inputs": {name: {pin: nets[0] for pin, nets in new.cells[name][1].items()
                                  if not is_output(new.cells[name][0], pin) and pin not in CLOCK_PINS}
                           for name in changed},
        "swept_in_synthesis": swept,
        "counts": {"registers_new": len(added), "registers_changed": len(changed), "gates": len(gates),
                   "cells": len(cells), "boundary_nets": len(boundary), "old_cone_gates": len(old),
                   "old_cone_only": len(swept), "copied_outputs": copied_outputs,
                   "old_cone_outputs": old_outputs, "old_cone_inputs": len(old_inputs)},
    }
    # registers of the base on each new register's clock net, to find a leaf of that clock
    peers = {}
    for name in added:
        clock = new.cells[name][1].get("CLK", new.cells[name][1].get("clk"))
        if not clock:
            sys.exit(f"eco_cones: new register {name} has no clock pin")
        peers[name] = sorted(base_name[load] for load, pin in new.loads.get(clock[0], [])
                             if pin in CLOCK_PINS and load in base_name and new.sequential(load))
        if not peers[name]:
            sys.exit(f"eco_cones: no register of the base shares the clock of {name}")
    result["clock_peers"] = peers
    json.dump(result, open(args.out, "w"), indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(result, args.tcl)
    print(f"eco_cones: {len(added)} new and {len(changed)} changed registers, {len(gates)} gates in their cones, "
          f"{len(boundary)} boundary nets; {len(swept)} of the {len(old)} gates of the changed registers' old cones "
          f"serve nothing else")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            outcome.append(main())
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
                outcome.append(1)
            else:
                outcome.append(stop.code or 0)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
