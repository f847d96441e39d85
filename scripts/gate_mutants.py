#!/usr/bin/env python3
"""Mutants of the power clock gates' enables, and the verdict of the bench runs on them."""

import argparse
import collections
import os
import re
import sys

# Every clock gate under a POWER_GATES condition, found by file, generate block and instance. The
# enable text must match exactly, since the partial, late and early mutants are written from it.
Gate = collections.namedtuple("Gate", "name file block instance level enable")
GATES = [
    Gate("sample-macro", "rre_sram_256x256.sv", "g_macro_gate", "u_gate", 1, "ce"),
    Gate("sample-read", "rre_sram_256x256.sv", "g_read_gate", "u_gate", 2, "read_done"),
    Gate("runout-macro", "rre_sram_256x64.sv", "g_macro_gate", "u_gate", 1, "ce"),
    Gate("grid-macro", "rre_sram_64x256.sv", "g_macro_gate", "u_gate", 1, "ce"),
    Gate("grid-read", "rre_sram_64x256.sv", "g_read_gate", "u_gate", 2, "read_done"),
    Gate("lane-taps", "rre_equalizer.sv", "g_taps_gate", "u_taps_gate", 2, "lane_load"),
    Gate("lane-gain", "rre_equalizer.sv", "g_taps_gate", "u_gain_gate", 2, "gain_delay[3]"),
    Gate("next-taps", "rre_tap_interp.sv", "g_next_gate", "u_gate", 2, "stage[6]"),
    Gate("window-word", "rre_window.sv", "g_word_gate", "u_gate", 2, "consume"),
    Gate("window-shift", "rre_window.sv", "g_window_gate", "u_gate", 2, "sec_start | advance"),
    Gate("sector-fields", "rre_regs.sv", "g_sector_gate", "u_gate", 2, "desc_accept"),
]

# Mutants other than closed and open: gate, kind, label, enable, what it does, and the RTL text that
# makes it so, which must stand in the gate's file exactly once (white space aside). A late or early
# mutant takes the enable of the pipeline stage next to the gate's own; a partial one drops the
# cycles of one term of the enable, with named signals written out from their assign.
VARIANTS = [
    ("sample-macro", "partial", "no-write", "ce & ~we", "write cycles dropped", "input logic we,"),
    ("sample-macro", "partial", "no-read", "ce & we", "read cycles dropped", "input logic we,"),
    ("sample-read", "early", "", "ce & ~we", "loads in the read cycle, before the macro's data",
     "read_done <= ce & ~we;"),
    ("runout-macro", "partial", "no-write", "ce & ~we", "write cycles dropped", "input logic we,"),
    ("runout-macro", "partial", "no-read", "ce & we", "read cycles dropped", "input logic we,"),
    ("grid-macro", "partial", "no-write", "ce & ~we", "write cycles dropped", "input logic we,"),
    ("grid-macro", "partial", "no-read", "ce & we", "read cycles dropped", "input logic we,"),
    ("grid-read", "early", "", "ce & ~we", "loads in the read cycle, before the macro's data",
     "read_done <= ce & ~we;"),
    ("lane-taps", "partial", "no-first", "issue & block_end & more_blocks", "block 0's load dropped",
     "assign lane_load = first_load | (issue & block_end & more_blocks);"),
    ("lane-taps", "partial", "no-switch", "first_load", "block switch loads dropped",
     "assign lane_load = first_load | (issue & block_end & more_blocks);"),
    ("lane-taps", "late", "", "gain_delay[0]", "loads one cycle after the switch",
     "gain_delay <= {gain_delay[2:0], lane_load};"),
    ("lane-gain", "early", "", "gain_delay[2]", "loads one cycle before the products reach the gain",
     "gain_delay <= {gain_delay[2:0], lane_load};"),
    ("next-taps", "early", "", "stage[5]", "loads one stage before the blend is done",
     "stage <= {stage[5:0], offset_take};"),
    ("next-taps", "late", "", "next_valid", "loads from the cycle after the blend while taps are valid",
     "if (stage[6]) begin next_valid <= 1'b1;"),
    ("window-word", "partial", "no-advance", "refill", "word-end loads dropped",
     "assign consume = refill | (advance & word_end & next_ready);"),
    ("window-word", "partial", "no-refill", "advance & word_end & next_ready", "refill loads dropped",
     "assign consume = refill | (advance & word_end & next_ready);"),
    ("window-shift", "partial", "no-clear", "advance", "sector start clear dropped", None),
    ("window-shift", "partial", "no-shift", "sec_start", "shifts dropped", None),
    ("sector-fields", "late", "", "sec_start", "loads one cycle after the descriptor is accepted",
     "sec_start <= desc_accept;"),
]

CLOSING_KINDS = ("closed", "partial", "late", "early")
EXPECTED = {"caught", "power only"}
LIST_COLUMNS = ["name", "kind", "gate", "file", "line", "change", "expected"]
CONTROL = "control"


def fail(message):
    sys.exit(f"gate_mutants: {message}")


def gate_block(text, gate):
    """Start and end offsets of the gate's generate block, with its level checked."""
    pattern = re.compile(r"if \(POWER_GATES >= (\d+)\) begin : " + re.escape(gate.block) + r"\b")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{gate.name}: block {gate.block} found {len(found)} times in {gate.file}, expected once")
    if int(found[0].group(1)) != gate.level:
        fail(f"{gate.name}: block {gate.block} is built from level {found[0].group(1)}, expected {gate.level}")
    return found[0].start(), block_end(text, found[0].end())


def block_end(text, start):
    """Offset just past the end that closes the begin ending at start."""
    depth = 1
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    fail("unbalanced begin and end")


def enable_span(text, gate):
    """Offsets of the enable expression of the gate's instance."""
    first, last = gate_block(text, gate)
    block = text[first:last]
    instances = list(re.finditer(r"rre_clock_gate\s+" + re.escape(gate.instance) + r"\s*\((.*?)\);", block, re.S))
    if len(instances) != 1:
        fail(f"{gate.name}: instance {gate.instance} found {len(instances)} times in {gate.block}, expected once")
    ports = instances[0]
    enables = list(re.finditer(r"\.enable\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)", ports.group(1)))
    if len(enables) != 1:
        fail(f"{gate.name}: {len(enables)} enable connections in {gate.instance}, expected one")
    expression = enables[0].group(1).strip()
    if expression != gate.enable:
        fail(f"{gate.name}: enable is '{expression}', expected '{gate.enable}'")
    offset = first + ports.start(1) + enables[0].start(1)
    inner = enables[0].group(1)
    begin = offset + len(inner) - len(inner.lstrip())
    return begin, begin + len(expression)


def power_gates(path):
    """Instances of rre_clock_gate inside POWER_GATES blocks: (block, instance) pairs."""
    text = open(path).read()
    found = []
    for block in re.finditer(r"if \(POWER_GATES >= \d+\) begin : (\w+)", text):
        body = text[block.end():block_end(text, block.end())]
        for instance in re.finditer(r"rre_clock_gate\s+(\w+)\s*\(", body):
            found.append((block.group(1), instance.group(1)))
    return found


def mutants_of(gate, text):
    """Kind, name, new enable and description of each mutant of one gate."""
    result = [("closed", f"{gate.name}-closed", "1'b0", "tied low")]
    for name, kind, label, expression, description, basis in VARIANTS:
        if name != gate.name:
            continue
        count = re.sub(r"\s+", " ", text).count(basis) if basis else 1
        if count != 1:
            fail(f"{gate.name}: '{basis}' found {count} times in {gate.file}, expected once")
        result.append((kind, "-".join(part for part in (gate.name, kind, label) if part), expression, description))
    result.append(("open", f"{gate.name}-open", "1'b1", "tied high"))
    return result


def make(arguments):
    if not arguments.level.isdigit():
        fail(f"power gate level '{arguments.level}' is not a number; only a derivative (DERIVATIVE=NAME) has gates")
    arguments.level = int(arguments.level)
    sources = {}
    for path in arguments.files:
        if not os.path.isfile(path):
            fail(f"no RTL file {path}")
        if os.path.basename(path) in sources:
            fail(f"two RTL files named {os.path.basename(path)}")
        sources[os.path.basename(path)] = path

    # every power gate of the RTL has mutants, and no gate of the table is missing from it
    known = {(gate.file, gate.block, gate.instance) for gate in GATES}
    for name, path in sources.items():
        for block, instance in power_gates(path):
            if (name, block, instance) not in known:
                fail(f"{name}: gate {block}.{instance} has no mutants; add it to GATES")
    active = [gate for gate in GATES if gate.level <= arguments.level]
    if not active:
        fail(f"no power gates at level {arguments.level}")
    for gate in GATES:
        if gate.file not in sources:
            fail(f"{gate.name}: {gate.file} is not among the RTL files")

    root = os.path.commonpath([os.path.abspath(path) for path in arguments.files])
    if len(arguments.files) == 1:
        root = os.path.dirname(root)
    os.makedirs(arguments.out, exist_ok=True)
    write_files(os.path.join(arguments.out, CONTROL), arguments.files)

    rows = []
    for gate in GATES:
        path = sources[gate.file]
        text = open(path).read()
        begin, end = enable_span(text, gate)
        if gate.level > arguments.level:
            continue
        line = text.count("\n", 0, begin) + 1
        for kind, name, expression, description in mutants_of(gate, text):
            folder = os.path.join(arguments.out, name)
            mutated = text[:begin] + expression + text[end:]
            changed = [number for number, (old, new) in
                       enumerate(zip(text.splitlines(), mutated.splitlines()), 1) if old != new]
            if changed != [line] or len(text.splitlines()) != len(mutated.splitlines()):
                fail(f"{name}: the change is not on line {line} alone")
            files = []
            for original in arguments.files:
                copy = os.path.join(folder, os.path.relpath(os.path.abspath(original), root))
                os.makedirs(os.path.dirname(copy), exist_ok=True)
                with open(copy, "w") as output:
                    output.write(mutated if original == path else open(original).read())
                files.append(copy)
            write_files(folder, files)
            change = f"{gate.enable} -> {expression} ({description})"
            expected = "caught" if kind in CLOSING_KINDS else "power only"
            rows.append([name, kind, f"{gate.block}.{gate.instance}", path, str(line), change, expected])

    with open(arguments.list, "w") as output:
        output.write("\t".join(LIST_COLUMNS) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    print(f"gate-mutants: {len(rows)} mutants of {len(active)} gates at level {arguments.level} in {arguments.out}, "
          f"list {arguments.list}")


def write_files(folder, files):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "files"), "w") as output:
        output.write("\n".join(files) + "\n")


def read_list(path, folder):
    """Rows of a mutant list, each checked: a closing mutant must be expected caught."""
    if not os.path.isfile(path):
        fail(f"no mutant list {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != LIST_COLUMNS:
        fail(f"{path}: the first line must name the columns {' '.join(LIST_COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        row = dict(zip(LIST_COLUMNS, fields))
        if len(fields) != len(LIST_COLUMNS) or row["expected"] not in EXPECTED:
            fail(f"{path}:{number}: malformed row")
        if row["kind"] in CLOSING_KINDS and row["expected"] != "caught":
            fail(f"{path}:{number}: {row['name']} is a {row['kind']} mutant, so it must be expected caught, "
                 f"not {row['expected']}")
        if row["kind"] not in CLOSING_KINDS + ("open",):
            fail(f"{path}:{number}: unknown kind {row['kind']}")
        if row["name"] == CONTROL or not os.path.isfile(os.path.join(folder, row["name"], "files")):
            fail(f"{path}:{number}: no mutant folder for {row['name']} in {folder}")
        rows.append(row)
    if not rows:
        fail(f"{path}: no mutants")
    return rows


def names(arguments):
    print(" ".join(row["name"] for row in read_list(arguments.list, arguments.mutants)))


def run_result(folder, test):
    """Outcome of one run: passed, failed, or an error that stops the verdict; milliseconds; a detail."""
    log = os.path.join(folder, f"{test}.log")
    status = os.path.join(folder, f"{test}.status")
    if not os.path.isfile(log) or not os.path.isfile(status):
        return "error", 0, "did not run"
    words = open(status).read().split()
    if len(words) != 2:
        return "error", 0, "no exit status"
    code, milliseconds = int(words[0]), int(words[1])
    lines = open(log, errors="replace").read().splitlines()
    if code == 124:
        return "error", milliseconds, "timed out"
    if not any(line.startswith("rre_tb: test ") for line in lines):
        return "error", milliseconds, f"not built (exit {code})"
    bench_pass = "BENCH PASS" in lines
    bench_fail = "BENCH FAIL" in lines
    if code == 0 and bench_pass:
        return "passed", milliseconds, ""
    first_error = next((line for line in lines if line.startswith("ERROR ")), "")
    if bench_fail:
        return "failed", milliseconds, first_error or "BENCH FAIL"
    if code != 0 and bench_pass:
        return "failed", milliseconds, f"exit {code} after BENCH PASS, from an assertion of the design"
    return "error", milliseconds, f"exit {code} without the bench's verdict"


def judge(arguments):
    tests = arguments.tests.split()
    runs = arguments.runs

    # control first: the unmutated RTL must pass every run
    control = [(test,) + run_result(os.path.join(runs, CONTROL), test) for test in tests]
    broken = [test for test, outcome, _, _ in control if outcome != "passed"]
    for test, outcome, milliseconds, detail in control:
        if arguments.control_only or broken:
            detail = f", {detail}" if detail else ""
            print(f"gate-mutants control {test} {outcome} in {milliseconds / 1000:.1f} s{detail}, "
                  f"log {os.path.join(runs, CONTROL, test + '.log')}")
    if broken:
        print(f"gate-mutants: FAIL, the unmutated RTL does not pass {len(broken)} of {len(tests)} runs")
        return 1
    if arguments.control_only:
        return 0

    failures = []
    unexpected = []
    table = []
    for row in read_list(arguments.list, arguments.mutants):
        folder = os.path.join(runs, row["name"])
        results = [(test,) + run_result(folder, test) for test in tests]
        errors = [f"{test}: {detail}" for test, outcome, _, detail in results if outcome == "error"]
        catching = [(test, detail) for test, outcome, _, detail in results if outcome == "failed"]
        seconds = sum(result[2] for result in results) / 1000
        if errors:
            verdict = "error"
            failures.append(f"{row['name']}: " + "; ".join(errors))
        elif catching:
            verdict = "caught"
        else:
            verdict = "survived"
        if verdict == "survived" and row["expected"] == "caught":
            failures.append(f"{row['name']} ({row['kind']}): expected caught, survived every run")
        if verdict == "caught" and row["expected"] == "power only":
            unexpected.append(row["name"])
        log = os.path.join(folder, (catching[0][0] if catching else tests[0]) + ".log")
        by = ", ".join(test for test, _ in catching) if catching else "-"
        table.append((row, verdict, by, seconds, catching[0][1] if catching else "", log))
        print(f"gate-mutants {row['name']} {verdict}, expected {row['expected']}, by {by}, {seconds:.1f} s, log {log}")

    if arguments.table:
        with open(arguments.table, "w") as output:
            output.write("\t".join(["name", "kind", "gate", "change", "expected", "verdict", "caught by", "seconds",
                                    "first error"]) + "\n")
            for row, verdict, by, seconds, detail, _ in table:
                output.write("\t".join([row["name"], row["kind"], row["gate"], row["change"], row["expected"], verdict,
                                        by, f"{seconds:.1f}", detail]) + "\n")

    caught = sum(1 for _, verdict, *_ in table if verdict == "caught")
    for name in unexpected:
        print(f"gate-mutants: note, {name} leaves its gate open and is caught all the same, so the gate is "
              f"more than a power saving")
    for failure in failures:
        print(f"gate-mutants: {failure}")
    print(f"gate-mutants: {'FAIL' if failures else 'PASS'}, {caught} of {len(table)} mutants caught, "
          f"{len(failures)} failures, {len(tests)} runs each")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("make", help="write the mutated copies and their list")
    command.add_argument("--level", required=True, help="POWER_GATES of the build")
    command.add_argument("--out", required=True, help="folder of the mutants, one folder each")
    command.add_argument("--list", required=True, help="mutant list to write")
    command.add_argument("files", nargs="+", help="the RTL files, in compile order")

    command = commands.add_parser("names", help="check a mutant list and print its names")
    command.add_argument("--list", required=True)
    command.add_argument("--mutants", required=True, help="folder of the mutants")

    command = commands.add_parser("judge", help="the verdict of the runs")
    command.add_argument("--list", required=True)
    command.add_argument("--mutants", required=True, help="folder of the mutants")
    command.add_argument("--runs", required=True, help="folder of the run logs, one folder a mutant")
    command.add_argument("--tests", required=True, help="the bench's tests, space separated")
    command.add_argument("--control-only", action="store_true", help="judge the control runs alone")
    command.add_argument("--table", help="also write the verdicts as a table")

    arguments = parser.parse_args()
    if arguments.command == "make":
        make(arguments)
    elif arguments.command == "names":
        names(arguments)
    else:
        sys.exit(judge(arguments))


if __name__ == "__main__":
    main()
