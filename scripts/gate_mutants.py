#!/usr/bin/env python3
"""Mutants of the power clock gates' enables and test enables, and the verdict of the runs on them."""

import argparse
import collections
import difflib
import os
import re
import sys

# Every clock gate under a POWER_GATES condition, found by file, module, generate block and instance.
# The enable text must match exactly, since the partial, late and early mutants are written from it. A
# gate whose module the top does not instantiate with the build's defines (a memory derivative's other
# sample bank) has no mutants in that build.
Gate = collections.namedtuple("Gate", "name file module block instance level enable")
GATES = [
    Gate("sample-macro", "rre_sram_256x256.sv", "rre_sram_256x256", "g_macro_gate", "u_gate", 1, "ce"),
    Gate("sample-read", "rre_sram_256x256.sv", "rre_sram_256x256", "g_read_gate", "u_gate", 2, "read_done"),
    Gate("half-macro", "rre_sram_256x256_m128.sv", "rre_sram_256x128", "g_macro_gate", "u_gate", 1, "ce"),
    Gate("half-read", "rre_sram_256x256_m128.sv", "rre_sram_256x128", "g_read_gate", "u_gate", 2, "read_done"),
    Gate("runout-macro", "rre_sram_256x64.sv", "rre_sram_256x64", "g_macro_gate", "u_gate", 1, "clock_enable"),
    Gate("grid-macro", "rre_sram_64x256.sv", "rre_sram_64x256", "g_macro_gate", "u_gate", 1, "clock_enable"),
    Gate("grid-read", "rre_sram_64x256.sv", "rre_sram_64x256", "g_read_gate", "u_gate", 2, "read_done"),
    Gate("lane-taps", "rre_equalizer.sv", "rre_equalizer", "g_taps_gate", "u_taps_gate", 2, "lane_load"),
    Gate("lane-gain", "rre_equalizer.sv", "rre_equalizer", "g_taps_gate", "u_gain_gate", 2, "gain_delay[3]"),
    Gate("next-taps", "rre_tap_interp.sv", "rre_tap_interp", "g_next_gate", "u_gate", 2, "stage[6]"),
    Gate("window-word", "rre_window.sv", "rre_window", "g_word_gate", "u_gate", 2, "consume"),
    Gate("window-shift", "rre_window.sv", "rre_window", "g_window_gate", "u_gate", 2, "sec_start | advance"),
    Gate("sector-fields", "rre_regs.sv", "rre_regs", "g_sector_gate", "u_gate", 2, "desc_accept"),
]

# Mutants other than closed and open: gate, kind, label, what it does, and the change. A change is one
# of three:
#   ("enable", expression, basis)  the gate's enable becomes the expression; basis is RTL text that
#                                  must stand in the gate's module exactly once (white space aside)
#   ("text", file, old, new)       old, which must stand in that file exactly once, becomes new; for
#                                  an enable made of terms in another module
#   ("delayed",)                   the enable one cycle of the gate's own clock later, from a register
#                                  added in the gate's generate block
# A late mutant takes the enable one cycle later or the enable of the next pipeline stage, an early one
# that of the stage before, and a partial one drops the cycles of one term of the enable, with named
# signals written out from their assign.
GRID_ENABLE = "assign grid_clock_enable = grid_read | grid_wr_valid;"
VARIANTS = [
    ("sample-macro", "partial", "no-write", "write cycles dropped", ("enable", "ce & ~we", "input logic we,")),
    ("sample-macro", "partial", "no-read", "read cycles dropped", ("enable", "ce & we", "input logic we,")),
    ("sample-macro", "late", "", "every access clocks the macro a cycle after its address and data", ("delayed",)),
    ("sample-read", "early", "", "loads in the read cycle, before the macro's data",
     ("enable", "ce & ~we", "read_done <= ce & ~we;")),
    ("sample-read", "late", "", "loads a cycle after the macro's data, when the window has taken the old word",
     ("delayed",)),
    ("half-macro", "partial", "no-write", "write cycles dropped", ("enable", "ce & ~we", "input logic we,")),
    ("half-macro", "partial", "no-read", "read cycles dropped", ("enable", "ce & we", "input logic we,")),
    ("half-macro", "late", "", "every access clocks the macro a cycle after its address and data", ("delayed",)),
    ("half-read", "early", "", "loads in the read cycle, before the macro's data",
     ("enable", "ce & ~we", "read_done <= ce & ~we;")),
    ("half-read", "late", "", "loads a cycle after the macro's data, when the window has taken the old word",
     ("delayed",)),
    ("runout-macro", "partial", "no-write", "write cycles dropped", ("enable", "clock_enable & ~we", "input logic we,")),
    ("runout-macro", "partial", "no-read", "read cycles dropped", ("enable", "clock_enable & we", "input logic we,")),
    ("runout-macro", "late", "", "every access clocks the macro a cycle after its address and data", ("delayed",)),
    ("grid-macro", "partial", "no-write", "grid write cycles dropped, both banks",
     ("text", "rre_tap_interp.sv", GRID_ENABLE, "assign grid_clock_enable = grid_read;")),
    ("grid-macro", "partial", "no-read", "grid read cycles dropped, both banks",
     ("text", "rre_tap_interp.sv", GRID_ENABLE, "assign grid_clock_enable = grid_wr_valid;")),
    ("grid-macro", "late", "", "every access clocks the macro a cycle after its address and data", ("delayed",)),
    ("grid-read", "early", "", "loads in the read cycle, before the macro's data",
     ("enable", "ce & ~we", "read_done <= ce & ~we;")),
    ("grid-read", "late", "", "loads a cycle after the macro's data, when the blend has taken the old word",
     ("delayed",)),
    ("lane-taps", "partial", "no-first", "block 0's load dropped",
     ("enable", "issue & block_end & more_blocks",
      "assign lane_load = first_load | (issue & block_end & more_blocks);")),
    ("lane-taps", "partial", "no-switch", "block switch loads dropped",
     ("enable", "first_load", "assign lane_load = first_load | (issue & block_end & more_blocks);")),
    ("lane-taps", "late", "", "loads one cycle after the switch",
     ("enable", "gain_delay[0]", "gain_delay <= {gain_delay[2:0], lane_load};")),
    ("lane-gain", "early", "", "loads one cycle before the products reach the gain",
     ("enable", "gain_delay[2]", "gain_delay <= {gain_delay[2:0], lane_load};")),
    ("lane-gain", "late", "", "loads one cycle after the products reach the gain", ("delayed",)),
    ("next-taps", "early", "", "loads one stage before the blend is done",
     ("enable", "stage[5]", "stage <= {stage[5:0], offset_take};")),
    ("next-taps", "late", "", "loads from the cycle after the blend while taps are valid",
     ("enable", "next_valid", "if (stage[6]) begin next_valid <= 1'b1;")),
    ("window-word", "partial", "no-advance", "word-end loads dropped",
     ("enable", "refill", "assign consume = refill | (advance & word_end & next_ready);")),
    ("window-word", "partial", "no-refill", "refill loads dropped",
     ("enable", "advance & word_end & next_ready", "assign consume = refill | (advance & word_end & next_ready);")),
    ("window-word", "late", "", "loads the next word one cycle after its position select needs it", ("delayed",)),
    ("window-shift", "partial", "no-clear", "sector start clear dropped", ("enable", "advance", None)),
    ("window-shift", "partial", "no-shift", "shifts dropped", ("enable", "sec_start", None)),
    ("window-shift", "late", "", "clears and shifts one cycle late", ("delayed",)),
    ("sector-fields", "late", "", "loads one cycle after the descriptor is accepted",
     ("enable", "sec_start", "sec_start <= desc_accept;")),
]

CLOSING_KINDS = ("closed", "partial", "late", "early")
EXPECTED = {"caught", "power only"}
LIST_COLUMNS = ["name", "kind", "gate", "file", "line", "change", "expected"]
CONTROL = "control"
# An extra test that does not reach the case that it is written for says so in an error line with this
# text. On a mutant that alone is no catch.
COVERAGE = "coverage:"

# Test enable stuck at 0 in the placed netlist, by kind of gate: what the instance name shows, and
# whether the scan shift simulation must see it. Only the shift simulation can, since scan_en is 0 in
# the functional runs. A macro gate has no scan flop behind it, so shift cannot see its test enable.
TEST_ENABLE_KINDS = [
    ("macro", r"\.g_macro_gate\.", "survives",
     "SRAM macro gate: the macro is on no chain, so a closed gate in shift changes no chain bit"),
    ("read register", r"\.g_read_gate\.", "caught", "SRAM read register gate: 252 or 128 scan flops behind it"),
    ("register", r"\.g_(taps|next|word|window|sector)_gate\.", "caught", "datapath register gate"),
    ("release 1.2", r"^\\?u_(capture|packet)\.u_\w+_gate\.", "caught",
     "release 1.2 gate on clk_h or clk_q, built in every configuration"),
]


def fail(message):
    sys.exit(f"gate_mutants: {message}")


def module_span(text, module, where):
    """Start and end offsets of a module's text."""
    found = list(re.finditer(r"^module\s+" + re.escape(module) + r"\b", text, re.M))
    if len(found) != 1:
        fail(f"module {module} found {len(found)} times in {where}, expected once")
    close = re.compile(r"^endmodule\b", re.M).search(text, found[0].end())
    if not close:
        fail(f"module {module} in {where} has no endmodule")
    return found[0].start(), close.end()


def gate_block(text, gate):
    """Start and end offsets of the gate's generate block, and the end of its begin, with its level checked."""
    first, last = module_span(text, gate.module, gate.file)
    pattern = re.compile(r"if \(POWER_GATES >= (\d+)\) begin : " + re.escape(gate.block) + r"\b")
    found = list(pattern.finditer(text, first, last))
    if len(found) != 1:
        fail(f"{gate.name}: block {gate.block} found {len(found)} times in {gate.module}, expected once")
    if int(found[0].group(1)) != gate.level:
        fail(f"{gate.name}: block {gate.block} is built from level {found[0].group(1)}, expected {gate.level}")
    return found[0].start(), block_end(text, found[0].end()), found[0].end()


def block_end(text, start):
    """Offset just past the end that closes the begin ending at start."""
    depth = 1
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    fail("unbalanced begin and end")


def enable_span(text, gate):
    """Offsets of the enable expression of the gate's instance, and the clock that it gates."""
    first, last, _ = gate_block(text, gate)
    block = text[first:last]
    instances = list(re.finditer(r"rre_clock_gate\s+" + re.escape(gate.instance) + r"\s*\((.*?)\);", block, re.S))
    if len(instances) != 1:
        fail(f"{gate.name}: instance {gate.instance} found {len(instances)} times in {gate.block}, expected once")
    ports = instances[0]
    enables = list(re.finditer(r"\.enable\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)", ports.group(1)))
    clocks = re.findall(r"\.clk\s*\(\s*(\w+)\s*\)", ports.group(1))
    if len(enables) != 1 or len(clocks) != 1:
        fail(f"{gate.name}: {len(enables)} enable and {len(clocks)} clock connections in {gate.instance}, "
             f"expected one each")
    expression = enables[0].group(1).strip()
    if expression != gate.enable:
        fail(f"{gate.name}: enable is '{expression}', expected '{gate.enable}'")
    offset = first + ports.start(1) + enables[0].start(1)
    inner = enables[0].group(1)
    begin = offset + len(inner) - len(inner.lstrip())
    return begin, begin + len(expression), clocks[0]


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", text), flags=re.S)


def preprocess(text, defines):
    """The text with the lines that the defines leave out blanked; a `define adds to the defines."""
    kept = []
    stack = []
    for line in text.splitlines():
        words = line.split()
        directive = words[0] if words and words[0].startswith("`") else ""
        active = all(state for state, _ in stack)
        if directive in ("`ifdef", "`ifndef"):
            taken = (words[1] in defines) == (directive == "`ifdef")
            stack.append((taken, taken))
        elif directive == "`elsif":
            _, done = stack.pop()
            taken = not done and words[1] in defines
            stack.append((taken, done or taken))
        elif directive == "`else":
            _, done = stack.pop()
            stack.append((not done, True))
        elif directive == "`endif":
            stack.pop()
        elif directive == "`define" and active:
            defines.add(words[1])
        kept.append(line if active and not directive else "")
    if stack:
        fail("unbalanced `ifdef")
    return "\n".join(kept)


def built_modules(sources, top, defines):
    """Modules that the top instantiates, directly or below, with the build's defines."""
    names = set()
    bodies = {}
    for path in sources.values():
        text = strip_comments(preprocess(open(path).read(), set(defines)))
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.M | re.S):
            bodies[module.group(1)] = module.group(2)
    if top not in bodies:
        fail(f"top module {top} is not among the RTL files")
    built = {top}
    waiting = [top]
    while waiting:
        body = bodies[waiting.pop()]
        for name in bodies:
            if name not in built and re.search(r"^\s*" + re.escape(name) + r"\b\s*(#|[A-Za-z_])", body, re.M):
                built.add(name)
                waiting.append(name)
    return built, set(bodies)


def power_gates(text):
    """Instances of rre_clock_gate inside POWER_GATES blocks: (module, block, instance) triples."""
    found = []
    for module in re.finditer(r"^module\s+(\w+)", text, re.M):
        first, last = module_span(text, module.group(1), module.group(1))
        for block in re.compile(r"if \(POWER_GATES >= \d+\) begin : (\w+)").finditer(text, first, last):
            body = text[block.end():block_end(text, block.end())]
            for instance in re.finditer(r"rre_clock_gate\s+(\w+)\s*\(", body):
                found.append((module.group(1), block.group(1), instance.group(1)))
    return found


def mutants_of(gate, texts):
    """Kind, name, description and edits of each mutant of one gate. An edit is (file, start, end, new text)."""
    text = texts[gate.file]
    begin, end, clock = enable_span(text, gate)
    first, last = module_span(text, gate.module, gate.file)
    module_text = re.sub(r"\s+", " ", text[first:last])
    result = [("closed", f"{gate.name}-closed", "tied low", [(gate.file, begin, end, "1'b0")])]
    for name, kind, label, description, change in VARIANTS:
        if name != gate.name:
            continue
        mutant = "-".join(part for part in (gate.name, kind, label) if part)
        if change[0] == "enable":
            _, expression, basis = change
            count = module_text.count(basis) if basis else 1
            if count != 1:
                fail(f"{mutant}: '{basis}' found {count} times in {gate.module}, expected once")
            edits = [(gate.file, begin, end, expression)]
            description = f"{gate.enable} -> {expression} ({description})"
        elif change[0] == "text":
            _, file, old, new = change
            if file not in texts:
                fail(f"{mutant}: {file} is not among the RTL files")
            count = texts[file].count(old)
            if count != 1:
                fail(f"{mutant}: '{old}' found {count} times in {file}, expected once")
            at = texts[file].index(old)
            edits = [(file, at, at + len(old), new)]
            description = f"{old} -> {new} ({description})"
        elif change == ("delayed",):
            _, _, body = gate_block(text, gate)
            indent = re.search(r"\n([ \t]*)\S", text[body:]).group(1)
            register = (f"\n{indent}logic late_enable;\n"
                        f"{indent}always_ff @(posedge {clock}) late_enable <= {gate.enable};")
            edits = [(gate.file, body, body, register), (gate.file, begin, end, "late_enable")]
            description = f"{gate.enable} a cycle late on {clock} ({description})"
        else:
            fail(f"{mutant}: unknown change {change[0]}")
        result.append((kind, mutant, description, edits))
    result.append(("open", f"{gate.name}-open", "tied high", [(gate.file, begin, end, "1'b1")]))
    return result


def apply_edits(texts, edits, name):
    """Mutated texts by file. Outside its edits every file keeps its lines, which is checked."""
    mutated = {}
    for file in sorted({edit[0] for edit in edits}):
        text = texts[file]
        spans = sorted((start, end, new) for edit_file, start, end, new in edits if edit_file == file)
        pieces = []
        position = 0
        for start, end, new in spans:
            if start < position:
                fail(f"{name}: overlapping edits in {file}")
            pieces += [text[position:start], new]
            position = end
        pieces.append(text[position:])
        result = "".join(pieces)
        touched = set()
        for start, end, _ in spans:
            touched.update(range(text.count("\n", 0, start), text.count("\n", 0, end) + 1))
        matcher = difflib.SequenceMatcher(None, text.splitlines(), result.splitlines(), autojunk=False)
        for tag, old_first, old_last, _, _ in matcher.get_opcodes():
            if tag == "insert":
                inside = old_first - 1 in touched or old_first in touched
            else:
                inside = set(range(old_first, old_last)) <= touched
            if tag != "equal" and not inside:
                fail(f"{name}: {file} changes outside its edits")
        mutated[file] = result
    return mutated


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
    texts = {name: open(path).read() for name, path in sources.items()}
    defines = {word.split("=", 1)[0] for word in arguments.defines.split()}
    built, defined = built_modules(sources, arguments.top, defines)

    # every power gate of a built module has mutants, and every gate of the table whose module is built
    # stands in the RTL
    known = {(gate.module, gate.block, gate.instance) for gate in GATES}
    for name, text in texts.items():
        for module, block, instance in power_gates(text):
            if module in built and (module, block, instance) not in known:
                fail(f"{name}: gate {module}.{block}.{instance} has no mutants; add it to GATES")
    active = []
    for gate in GATES:
        if gate.module not in built:
            note = "is not among the RTL files" if gate.module not in defined else "is not instantiated"
            print(f"gate-mutants: {gate.name} left out, module {gate.module} {note} in this build")
            continue
        if gate.file not in sources:
            fail(f"{gate.name}: {gate.file} is not among the RTL files")
        enable_span(texts[gate.file], gate)
        if gate.level <= arguments.level:
            active.append(gate)
    if not active:
        fail(f"no power gates at level {arguments.level}")

    root = os.path.commonpath([os.path.abspath(path) for path in arguments.files])
    if len(arguments.files) == 1:
        root = os.path.dirname(root)
    os.makedirs(arguments.out, exist_ok=True)
    write_files(os.path.join(arguments.out, CONTROL), arguments.files)

    rows = []
    for gate in active:
        for kind, name, change, edits in mutants_of(gate, texts):
            mutated = apply_edits(texts, edits, name)
            file, start = edits[-1][0], edits[-1][1]
            line = texts[file].count("\n", 0, start) + 1
            folder = os.path.join(arguments.out, name)
            files = []
            for original in arguments.files:
                copy = os.path.join(folder, os.path.relpath(os.path.abspath(original), root))
                os.makedirs(os.path.dirname(copy), exist_ok=True)
                with open(copy, "w") as output:
                    output.write(mutated.get(os.path.basename(original), texts[os.path.basename(original)]))
                files.append(copy)
            write_files(folder, files)
            expected = "caught" if kind in CLOSING_KINDS else "power only"
            rows.append([name, kind, f"{gate.module}.{gate.block}.{gate.instance}", sources[file], str(line),
                         change, expected])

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
    errors = [line for line in lines if line.startswith("ERROR ") and "further errors" not in line]
    if bench_fail and errors and all(COVERAGE in line for line in errors):
        return "unreached", milliseconds, first_error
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
        for test, outcome, _, detail in results:
            if outcome == "unreached":
                print(f"gate-mutants: note, {test} did not reach its case on {row['name']}: {detail}")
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


def netlist(arguments):
    """Copies of the placed netlist, each with one clock gate's test enable tied low, and their list."""
    text = open(arguments.netlist).read()
    instances = list(re.finditer(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
    if not instances:
        fail(f"{arguments.netlist}: no clock gate cell")
    os.makedirs(arguments.out, exist_ok=True)
    rows = []
    for instance in instances:
        name = instance.group(2).lstrip("\\")
        kinds = [kind for kind in TEST_ENABLE_KINDS if re.search(kind[1], name)]
        if len(kinds) != 1:
            fail(f"{name}: matches {len(kinds)} kinds of gate, expected one")
        kind, _, expected, reason = kinds[0]
        if kind not in arguments.kinds.split(",") and arguments.kinds != "all":
            continue
        pins = list(re.finditer(r"\.SE\(\s*([^()\s]+)\s*\)", instance.group(3)))
        if len(pins) != 1:
            fail(f"{name}: {len(pins)} SE connections, expected one")
        start = instance.start(3) + pins[0].start(1)
        end = instance.start(3) + pins[0].end(1)
        mutant = "te-" + re.sub(r"[^A-Za-z0-9]+", "-", name.replace(".u_cell", "")).strip("-")
        with open(os.path.join(arguments.out, mutant + ".v"), "w") as output:
            output.write(text[:start] + "1'b0" + text[end:])
        line = text.count("\n", 0, start) + 1
        rows.append([mutant, "test-enable", name, arguments.netlist, str(line),
                     f"SE {pins[0].group(1)} -> 1'b0 ({reason})", expected])
    if not rows:
        fail(f"no clock gate of the kinds {arguments.kinds}")
    with open(arguments.list, "w") as output:
        output.write("\t".join(LIST_COLUMNS) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    print(" ".join(row[0] for row in rows))


def shift_result(log):
    """Outcome of one scan shift run: passed, failed or error."""
    if not os.path.isfile(log):
        return "error", "did not run"
    lines = open(log, errors="replace").read().splitlines()
    if any(line.startswith("PASS scan-sim") for line in lines):
        return "passed", ""
    if any(line.startswith("FAIL scan-sim") for line in lines):
        return "failed", next((line for line in lines if line.startswith("chain ") and not line.endswith(" 0 wrong")),
                              "FAIL scan-sim")
    return "error", "no verdict line"


def judge_netlist(arguments):
    outcome, detail = shift_result(os.path.join(arguments.runs, CONTROL + ".log"))
    if outcome != "passed":
        print(f"gate-test-mutants: FAIL, the unmutated netlist does not pass the shift simulation ({outcome}, {detail})")
        return 1
    lines = open(arguments.list).read().splitlines()
    if not lines or lines[0].split("\t") != LIST_COLUMNS:
        fail(f"{arguments.list}: the first line must name the columns {' '.join(LIST_COLUMNS)}")
    failures = []
    table = []
    for line in lines[1:]:
        row = dict(zip(LIST_COLUMNS, line.split("\t")))
        outcome, detail = shift_result(os.path.join(arguments.runs, row["name"] + ".log"))
        verdict = {"failed": "caught", "passed": "survived"}.get(outcome, "error")
        if verdict == "error" or (verdict == "survived" and row["expected"] == "caught"):
            failures.append(f"{row['name']}: {verdict}, expected {row['expected']}{', ' + detail if detail else ''}")
        elif verdict == "caught" and row["expected"] == "survives":
            print(f"gate-test-mutants: note, {row['name']} is caught although no scan flop was expected behind it")
        table.append((row, verdict, detail))
        print(f"gate-test-mutants {row['name']} {verdict}, expected {row['expected']}, by "
              f"{'scan-sim' if verdict == 'caught' else '-'}")
    if arguments.table:
        with open(arguments.table, "w") as output:
            output.write("\t".join(["name", "kind", "gate", "change", "expected", "verdict", "caught by", "detail"]) + "\n")
            for row, verdict, detail in table:
                output.write("\t".join([row["name"], row["kind"], row["gate"], row["change"], row["expected"], verdict,
                                        "scan-sim" if verdict == "caught" else "-", detail]) + "\n")
    for failure in failures:
        print(f"gate-test-mutants: {failure}")
    caught = sum(1 for _, verdict, _ in table if verdict == "caught")
    print(f"gate-test-mutants: {'FAIL' if failures else 'PASS'}, {caught} of {len(table)} mutants caught, "
          f"{len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("make", help="write the mutated copies and their list")
    command.add_argument("--level", required=True, help="POWER_GATES of the build")
    command.add_argument("--defines", default="", help="the RTL's defines, NAME=VALUE, space separated")
    command.add_argument("--top", default="rre", help="top module")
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

    command = commands.add_parser("netlist", help="netlist copies with a clock gate's test enable tied low")
    command.add_argument("--netlist", required=True, help="the placed netlist")
    command.add_argument("--kinds", default="all", help="kinds of gate, comma separated, or all")
    command.add_argument("--out", required=True, help="folder of the mutated netlists")
    command.add_argument("--list", required=True, help="mutant list to write")

    command = commands.add_parser("judge-netlist", help="the verdict of the shift runs on the netlist mutants")
    command.add_argument("--list", required=True)
    command.add_argument("--runs", required=True, help="folder of the run logs, NAME.log each")
    command.add_argument("--table", help="also write the verdicts as a table")

    arguments = parser.parse_args()
    if arguments.command == "make":
        make(arguments)
    elif arguments.command == "names":
        names(arguments)
    elif arguments.command == "netlist":
        netlist(arguments)
    elif arguments.command == "judge-netlist":
        sys.exit(judge_netlist(arguments))
    else:
        sys.exit(judge(arguments))


if __name__ == "__main__":
    main()
