#!/usr/bin/env python3
"""Tests of the generator front end on the small netlists in tests/cases/atpg."""

import glob
import gzip
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
CASES = os.path.join(REPOSITORY, "tests", "cases", "atpg")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
GENERATE = os.path.join(HERE, "generate.py")

sys.path.insert(0, HERE)
from liberty import Library, evaluate, variables  # noqa: E402
from netlist import Netlist  # noqa: E402

X = 2
PARSED = {}


def engine_binary(scratch):
    """The engine that ATPG_TEST_ENGINE names (make atpg-test passes the one that its engine tests have
    just built from these sources), or a private build of the sources."""
    built = os.environ.get("ATPG_TEST_ENGINE")
    if built:
        if not os.path.isfile(built):
            raise SystemExit(f"ATPG_TEST_ENGINE names no file: {built}")
        return built
    binary = os.path.join(scratch, "atpg-engine")
    sources = sorted(glob.glob(os.path.join(HERE, "engine", "*.cpp")))
    assert sources, "no engine sources"
    subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", "-o", binary] + sources, check=True)
    return binary


def generate(scratch, engine, case, extra=(), name=None, netlist=None):
    out = os.path.join(scratch, name or case)
    command = [sys.executable, GENERATE, "--netlist", netlist or os.path.join(CASES, case + ".v"),
               "--liberty-dir", LIBERTY, "--config", case, "--seed", "1", "--threads", "2",
               "--backtracks", "100", "--out", out, "--engine", engine, "--constant", "scan_en=0"] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True)
    return result, out


def fault_classes(out):
    classes = {}
    with open(os.path.join(out, "faults.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            pin, value, klass, pattern = line.split()
            classes[(pin, int(value))] = (klass, pattern)
    return classes


def expect_classes(classes, wanted):
    for (pin, value), klass in wanted.items():
        found = classes[(pin, value)][0]
        assert found == klass, f"{pin} stuck-at-{value}: {found}, expected {klass}"


def exact(expression, values):
    unknown = [name for name in variables(expression) if values.get(name, X) == X]
    results = set()
    for row in range(1 << len(unknown)):
        completed = dict(values)
        completed.update({name: (row >> k) & 1 for k, name in enumerate(unknown)})
        results.add(evaluate(expression, completed))
    return results.pop() if len(results) == 1 else X


class GateSimulation:
    """Cycle simulation of a small netlist straight from its Liberty functions, for the scan protocol."""

    def __init__(self, netlist_path, stuck=None, initial=X):
        self.stuck = stuck
        if netlist_path not in PARSED:
            netlist = Netlist(netlist_path)
            types = {cell_type for cell_type, _ in netlist.instances.values()}
            PARSED[netlist_path] = (netlist, Library(LIBERTY, types))
        self.netlist, library = PARSED[netlist_path]
        self.cells = []
        for name in self.netlist.order:
            cell_type, pins = self.netlist.instances[name]
            self.cells.append((name, library.cells[cell_type], {pin: nets[0] for pin, nets in pins.items()}))
        self.values = {}
        self.state = {name: initial if cell.kind == "flop" else X
                      for name, cell, _ in self.cells if cell.kind in ("flop", "clock_gate")}

    def net(self, name):
        return self.values.get(self.netlist.resolve(name), X)

    def inputs(self, name, cell, pins):
        inputs = {pin: self.values.get(net, X) for pin, net in pins.items() if pin in cell.inputs}
        if self.stuck and self.stuck[0] == name and self.stuck[1] in inputs:
            inputs[self.stuck[1]] = self.stuck[2]
        return inputs

    def settle(self):
        for _ in range(100):
            changed = False
            for name, cell, pins in self.cells:
                inputs = self.inputs(name, cell, pins)
                if cell.kind == "combinational":
                    outputs = {pin: exact(cell.functions[pin], inputs) for pin in cell.outputs if pin in pins}
                elif cell.kind == "flop":
                    state = self.state[name]
                    outputs = {pin: exact(cell.functions[pin], {cell.state[0]: state,
                                                                cell.state[1]: X if state == X else 1 - state})
                               for pin in cell.outputs if pin in pins}
                else:
                    if inputs[cell.gate_clock] == 0:
                        self.state[name] = exact(cell.gate_enable_function, inputs)
                    outputs = {pin: exact(("and", [("var", "c"), ("var", "e")]),
                                          {"c": inputs[cell.gate_clock], "e": self.state[name]})
                               for pin in cell.outputs if pin in pins}
                for pin, value in outputs.items():
                    if self.stuck and self.stuck[0] == name and self.stuck[1] == pin:
                        value = self.stuck[2]
                    if self.values.get(pins[pin]) != value:
                        self.values[pins[pin]] = value
                        changed = True
            if not changed:
                return
        raise AssertionError("netlist does not settle")

    def pulse(self, clock):
        self.values[clock] = 0
        self.settle()
        before = {}
        for name, cell, pins in self.cells:
            if cell.kind == "flop":
                inputs = self.inputs(name, cell, pins)
                before[name] = (inputs[sorted(cell.clock_pins)[0]], exact(cell.next_state, inputs))
        self.values[clock] = 1
        self.settle()
        for name, cell, pins in self.cells:
            if cell.kind == "flop":
                clock_pin = sorted(cell.clock_pins)[0]
                if before[name][0] == 0 and self.inputs(name, cell, pins)[clock_pin] == 1:
                    self.state[name] = before[name][1]
        self.values[clock] = 0
        self.settle()


def read_patterns(path):
    header = {"chains": [], "constants": {}}
    patterns = []
    test = None
    with gzip.open(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if words[0] == "chains":
                header["shift"] = int(words[3])
            elif words[0] == "chain":
                header["chains"].append((int(words[1]), int(words[3]), words[5], words[7]))
            elif words[0] in ("inputs", "outputs"):
                header[words[0]] = words[2:]
            elif words[0] == "constant":
                header["constants"][words[1]] = int(words[2])
            elif words[0] == "chaintest":
                assert not patterns and test is None, "chain test after a pattern or twice"
                test = {"load": {}, "shift": {}, "unload": {}}
                current = test
            elif words[0] == "pattern":
                patterns.append({"load": {}, "unload": {}})
                current = patterns[-1]
            elif words[0] in ("load", "unload", "shift"):
                current[words[0]][int(words[1])] = words[2]
            elif words[0] in ("force", "expect"):
                current[words[0]] = words[1] if len(words) > 1 else ""
    assert test is not None, "no chain test"
    header["chaintest"] = test
    return header, patterns


def apply_chain_test(simulation, header, scan_clock="scan_clk", scan_enable="scan_en"):
    """The file's chain test on a gate simulation: the scan_out values that differ from its unload."""
    values = simulation.values
    test = header["chaintest"]
    shift = header["shift"]
    for port, value in zip(header["inputs"], test["force"]):
        values[port] = int(value)
    values[scan_enable] = 1
    differences = []
    for cycle in range(2 * shift):
        for chain, _, port_in, port_out in header["chains"]:
            bits = test["load"] if cycle < shift else test["shift"]
            values[port_in] = int(bits[chain][cycle % shift])
        simulation.settle()
        if cycle >= shift:
            for chain, _, port_in, port_out in header["chains"]:
                want = test["unload"][chain][cycle - shift]
                got = simulation.net(port_out)
                if want != "X" and got != int(want):
                    differences.append((chain, cycle - shift, got, want))
        simulation.pulse(scan_clock)
    return differences


def run_protocol(netlist_path, pattern_path, scan_clock="scan_clk", scan_enable="scan_en", header=None):
    """Apply the pattern file to the gate simulation; return the number of compared bits."""
    read_header, patterns = read_patterns(pattern_path)
    header = header or read_header
    simulation = GateSimulation(netlist_path)
    values = simulation.values
    for port, value in header["constants"].items():
        values[port] = value
    differences = apply_chain_test(simulation, header, scan_clock, scan_enable)
    assert not differences, f"chain test: chain {differences[0][0]} cycle {differences[0][1]}: " \
        f"{differences[0][2]}, expected {differences[0][3]}"
    shift = header["shift"]
    compared = shift * len(header["chains"])

    def shift_window(load, unload, label):
        nonlocal compared
        values[scan_enable] = 1
        for cycle in range(shift):
            for chain, _, port_in, port_out in header["chains"]:
                if load is not None:
                    values[port_in] = int(load[chain][cycle])
            simulation.settle()
            if unload is not None:
                for chain, _, port_in, port_out in header["chains"]:
                    want = unload[chain][cycle]
                    if want != "X":
                        got = simulation.net(port_out)
                        assert got == int(want), f"{label}: chain {chain} cycle {cycle}: {got}, expected {want}"
                        compared += 1
            simulation.pulse(scan_clock)

    previous = None
    for number, pattern in enumerate(patterns):
        shift_window(pattern["load"], previous, f"unload before pattern {number}")
        values[scan_enable] = 0
        for port, value in zip(header["inputs"], pattern["force"]):
            values[port] = int(value)
        simulation.settle()
        for port, want in zip(header["outputs"], pattern["expect"]):
            if want != "X":
                got = simulation.net(port)
                assert got == int(want), f"pattern {number}: output {port} is {got}, expected {want}"
                compared += 1
        simulation.pulse(scan_clock)
        previous = pattern["unload"]
    shift_window(None, previous, "last unload")
    return compared


def check_chain_test(netlist_path, pattern_path):
    """The chain test's records as the interface gives them, and a wrong unload bit must fail."""
    header, _ = read_patterns(pattern_path)
    test = header["chaintest"]
    shift = header["shift"]
    assert test["force"] == "0" * len(header["inputs"]), test["force"]
    for chain, _, _, _ in header["chains"]:
        flush = "".join(str((edge >> 1) & 1) for edge in range(2 * shift))
        assert test["load"][chain] == flush[:shift] and test["shift"][chain] == flush[shift:], chain
        assert len(test["unload"][chain]) == shift
    broken = dict(header, chaintest=dict(test, unload=dict(test["unload"])))
    text = broken["chaintest"]["unload"][0]
    broken["chaintest"]["unload"][0] = text[:-1] + {"0": "1", "1": "0"}[text[-1]]
    try:
        run_protocol(netlist_path, pattern_path, header=broken)
    except AssertionError as error:
        assert "chain test: chain 0 cycle" in str(error), error
    else:
        raise AssertionError("a wrong chain test unload bit passed")


def check_chain_test_faults(out, netlist_path, required=True):
    """Every fault put down to the chain test must fail the file's chain test."""
    header, _ = read_patterns(os.path.join(out, "patterns.txt.gz"))
    checked = 0
    for (pin, value), (klass, _) in fault_classes(out).items():
        if klass != "DI":
            continue
        name, pin_name = pin.rsplit("/", 1)
        # a cell that never clocks keeps its power-up value, so try both
        for initial in (0, 1):
            simulation = GateSimulation(netlist_path, (name, pin_name, value), initial)
            for port, constant in header["constants"].items():
                simulation.values[port] = constant
            assert apply_chain_test(simulation, header), \
                f"{pin} stuck-at-{value} is DI but the chain test from all {initial} does not show it"
        checked += 1
    assert checked > 0 or not required


def test_basic(scratch, engine):
    result, out = generate(scratch, engine, "basic", ["--chains", os.path.join(CASES, "basic.chains")])
    assert result.returncode == 0, result.stderr
    classes = fault_classes(out)
    # Its chain of two cells unloads the flush bits 00 in the chain test, which a chain stuck at its
    # unload value passes, so scan path and shift clock faults are not credited to it.
    expect_classes(classes, {
        ("c0/QN", 0): "ND", ("c0/QN", 1): "ND", ("i0/A", 1): "ND", ("i0/Y", 0): "ND", ("c1/SI", 1): "ND",
        ("o0/Y", 0): "ND", ("c0/CLK", 0): "ND", ("c1/CLK", 1): "ND",
        ("g0/A", 0): "DT", ("g1/B", 1): "DT", ("g2/Y", 0): "DT", ("c1/SE", 1): "DT",
    })
    assert not any(klass == "AB" for klass, _ in classes.values())
    assert run_protocol(os.path.join(CASES, "basic.v"), os.path.join(out, "patterns.txt.gz")) > 0
    check_chain_test(os.path.join(CASES, "basic.v"), os.path.join(out, "patterns.txt.gz"))
    check_chain_test_faults(out, os.path.join(CASES, "basic.v"), required=False)

    # same seed and threads give the same bytes, and the gzip header holds no name or time
    again = generate(scratch, engine, "basic", ["--chains", os.path.join(CASES, "basic.chains")], name="basic-again")[1]
    first = open(os.path.join(out, "patterns.txt.gz"), "rb").read()
    assert first == open(os.path.join(again, "patterns.txt.gz"), "rb").read()
    assert first[3] & 0x08 == 0 and first[4:8] == b"\0\0\0\0"


def test_redundant(scratch, engine):
    result, out = generate(scratch, engine, "redundant")
    assert result.returncode == 0, result.stderr
    expect_classes(fault_classes(out), {
        ("g0/Y", 0): "UR", ("g0/B", 1): "UR", ("g1/B", 0): "UR", ("c1/SE", 0): "UR", ("c1/SE", 1): "UR",
        ("t/L", 0): "UT", ("g2/Y", 0): "UT", ("g2/A", 0): "UB", ("g2/A", 1): "UB",
        ("t/L", 1): "DT", ("g0/Y", 1): "DT",
    })
    assert run_protocol(os.path.join(CASES, "redundant.v"), os.path.join(out, "patterns.txt.gz")) > 0
    check_chain_test_faults(out, os.path.join(CASES, "redundant.v"))


def test_undetected(scratch, engine):
    result, out = generate(scratch, engine, "undetected", ["--constant", "hold=1"])
    assert result.returncode == 0, result.stderr
    expect_classes(fault_classes(out), {
        ("g0/Y", 0): "AU", ("g0/Y", 1): "AU", ("g0/A", 1): "AU", ("g1/B", 1): "AU", ("g1/B", 0): "DT",
        ("g2/Y", 1): "DT",
    })
    header, _ = read_patterns(os.path.join(out, "patterns.txt.gz"))
    assert header["constants"] == {"hold": 1} and header["inputs"] == ["a"]
    assert run_protocol(os.path.join(CASES, "undetected.v"), os.path.join(out, "patterns.txt.gz")) > 0

    # without the constant the same faults are found
    result, out = generate(scratch, engine, "undetected", name="undetected-free")
    assert result.returncode == 0, result.stderr
    expect_classes(fault_classes(out), {("g0/Y", 0): "DT", ("g0/Y", 1): "DT", ("g1/B", 1): "DT"})


def test_clock_gate(scratch, engine):
    result, out = generate(scratch, engine, "clock_gate")
    assert result.returncode == 0, result.stderr
    expect_classes(fault_classes(out), {
        ("cg/CLK", 0): "DI", ("cg/CLK", 1): "DI", ("cg/GCLK", 0): "DI", ("k0/Y", 1): "DI", ("c2/CLK", 0): "DI",
        ("cg/SE", 0): "DI", ("cg/SE", 1): "DT", ("cg/ENA", 0): "DT", ("cg/ENA", 1): "DT", ("e0/Y", 1): "DT",
    })
    assert run_protocol(os.path.join(CASES, "clock_gate.v"), os.path.join(out, "patterns.txt.gz")) > 0
    check_chain_test(os.path.join(CASES, "clock_gate.v"), os.path.join(out, "patterns.txt.gz"))
    check_chain_test_faults(out, os.path.join(CASES, "clock_gate.v"))


def test_bad_inputs(scratch, engine):
    for case, message in (("unknown_cell", "no Liberty cell for: NOSUCHx1"),
                          ("broken_chain", "chain from scan_in[0]"),
                          ("unparsed", "cannot read")):
        result, out = generate(scratch, engine, case)
        assert result.returncode != 0, f"{case} passed"
        assert message in result.stderr, f"{case}: {result.stderr}"
        assert not os.path.exists(os.path.join(out, "patterns.txt.gz"))
    result, _ = generate(scratch, engine, "basic", ["--chains", os.path.join(CASES, "basic_swapped.chains")],
                         name="basic-swapped")
    assert result.returncode != 0 and "differ from the chain file" in result.stderr, result.stderr
    result, _ = generate(scratch, engine, "basic", ["--constant", "scan_mode=1"], name="basic-no-port")
    assert result.returncode != 0 and "scan_mode is not an input port" in result.stderr, result.stderr


def test_engine_disagreement(scratch, engine):
    """An engine whose expected values differ from ours must stop the run."""
    wrapper = os.path.join(scratch, "flipping-engine")
    with open(wrapper, "w") as handle:
        handle.write(f"""#!{sys.executable}
import subprocess, sys
status = subprocess.run(["{engine}"] + sys.argv[1:]).returncode
path = sys.argv[sys.argv.index("--out") + 1] + "/patterns.txt"
lines = open(path).read().split("\\n")
for number, line in enumerate(lines):
    if line.startswith("good 0 "):
        lines[number] = "good 0 " + {{"0": "1", "1": "0", "X": "0"}}[line[7]] + line[8:]
        break
open(path, "w").write("\\n".join(lines))
sys.exit(status)
""")
    os.chmod(wrapper, 0o755)
    result, out = generate(scratch, wrapper, "basic", name="basic-flipped")
    assert result.returncode != 0 and "differ between the engine and the front end" in result.stderr, result.stderr
    assert not os.path.exists(os.path.join(out, "patterns.txt.gz"))


def main():
    tests = [test_basic, test_redundant, test_undetected, test_clock_gate, test_bad_inputs, test_engine_disagreement]
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        engine = engine_binary(scratch)
        for test in tests:
            try:
                test(scratch, engine)
                print(f"PASS {test.__name__}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
