#!/usr/bin/env python3
"""Stuck-at pattern generator for a flat scan netlist."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine  # noqa: E402
import patterns  # noqa: E402
import report  # noqa: E402
import shift  # noqa: E402
from design import Design, DesignError  # noqa: E402
from faults import CLASSES, FaultList  # noqa: E402
from liberty import LibertyError  # noqa: E402
from netlist import NetlistError  # noqa: E402

GENERATOR = "rre-atpg"
VERSION = "1.0"
DEFAULT_CONSTANTS = ["scan_mode=1", "scan_en=0", "clk_eq=0", "rst_n=1"]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class GenerateError(Exception):
    pass


def arguments(argv):
    parser = argparse.ArgumentParser(description="Generate stuck-at patterns for a flat scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--chains", help="chain file to compare with the traced chains")
    parser.add_argument("--config", required=True, help="configuration name written into the pattern file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--backtracks", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--constant", action="append", metavar="PORT=VALUE",
                        help=f"test-mode value of an input port in capture (default {' '.join(DEFAULT_CONSTANTS)})")
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--engine", default=os.path.join(REPOSITORY, "build", "atpg", "atpg-engine"))
    parser.add_argument("--engine-option", action="append", default=[],
                        help="extra engine option, passed on as given")
    options = parser.parse_args(argv)
    constants = {}
    for item in options.constant or DEFAULT_CONSTANTS:
        name, _, value = item.partition("=")
        if value not in ("0", "1") or not name:
            parser.error(f"--constant takes PORT=0 or PORT=1, not '{item}'")
        constants[name] = int(value)
    if options.scan_enable not in constants:
        constants[options.scan_enable] = 0
    if constants[options.scan_enable] != 0:
        parser.error("the scan enable must be 0 in capture")
    options.constants = constants
    return options


def engine_result(state, detail, pattern_count):
    if state == "DT":
        pattern = int(detail)
        if not 0 <= pattern < pattern_count:
            raise GenerateError(f"engine names pattern {pattern} of {pattern_count}")
        return "DT", "", pattern
    if state == "UT":
        if detail == "free-detected":
            return "AU", "test constraints or X sources", None
        return "AU", "test constraints or X sources, search without them aborted", None
    if state == "UR":
        return "UR", "", None
    if state == "AB":
        return "AB", "", None
    return "ND", "", None


def main(argv):
    options = arguments(argv)
    times = {}
    start = time.time()
    os.makedirs(options.out, exist_ok=True)
    work = os.path.join(options.out, "engine")
    os.makedirs(work, exist_ok=True)
    for name in ("patterns.txt.gz", "faults.txt", "report.rst", "summary.json"):
        if os.path.exists(os.path.join(options.out, name)):
            os.remove(os.path.join(options.out, name))

    # netlist, chains and model
    step = time.time()
    design = Design(options.netlist, options.liberty_dir, options.constants, options.scan_clock,
                    options.scan_enable)
    if options.chains:
        differences = design.compare_chains(options.chains)
        if differences:
            raise GenerateError("traced chains differ from the chain file: " + "; ".join(differences[:5]))
    times["read netlist and Liberty, trace chains, build model"] = time.time() - step

    # classes without search
    step = time.time()
    fault_list = FaultList(design)
    fault_list.classify_structure()
    chosen = fault_list.engine_faults()
    times["fault list, collapsing, structural classes"] = time.time() - step

    # pattern search
    step = time.time()
    model_path = os.path.join(work, "model.txt")
    design.model.write(model_path, [(f"f{number}", fault_list.faults[number].node, fault_list.faults[number].value)
                                    for number in chosen.values()])
    command = engine.run(options.engine, model_path, work, options.backtracks, options.seed, options.threads,
                         os.path.join(work, "engine.log"), options.engine_option)
    inputs, engine_patterns, good = engine.read_patterns(os.path.join(work, "patterns.txt"), design.model)
    states = engine.read_faults(os.path.join(work, "faults.txt"), [f"f{number}" for number in chosen.values()])
    engine_summary = engine.read_summary(os.path.join(work, "summary.txt"))
    times["pattern search (engine)"] = time.time() - step

    # our own good machine must agree with the engine
    step = time.time()
    values, by_node = patterns.good_machine(design, fault_list.simulator, inputs, engine_patterns)
    differences = patterns.compare(values, good)
    if len(differences):
        observe, pattern = differences[0]
        raise GenerateError(f"{len(differences)} expected values differ between the engine and the front end, "
                            f"first at pattern {pattern}, observe node {design.model.observes[observe][0]}")

    # the chain test from the chains' structure, which the model must shift alike
    test = patterns.chain_test(design, fault_list.simulator)
    if test["problems"]:
        raise GenerateError(f"{len(test['problems'])} chain test values differ between the chain structure and "
                            f"the model, first: {test['problems'][0]}")
    times["good-machine check"] = time.time() - step

    # classes from the search
    results = {}
    for number in chosen.values():
        state, detail = states[f"f{number}"]
        results[number] = engine_result(state, detail, len(engine_patterns))
    fault_list.apply(results, chosen)

    # scan enable faults that the chain test shows, from a simulation of its every shift edge
    step = time.time()
    shifted = shift.credit(design, fault_list, options.engine, os.path.join(options.out, "shift"), options.threads)
    times["chain test shift simulation (engine)"] = time.time() - step
    fault_list.attribute_constraints()

    # outputs
    step = time.time()
    pattern_path = os.path.join(options.out, "patterns.txt.gz")
    count = patterns.write(pattern_path, design, options.config, options.netlist, GENERATOR, VERSION, values, by_node,
                           test)
    report.write_faults(os.path.join(options.out, "faults.txt"), fault_list)
    overall, shadow, units = report.tally(fault_list)
    causes = {}
    for fault in fault_list.faults:
        key = (fault.klass, fault.cause or "-")
        causes[key] = causes.get(key, 0) + 1
    times["write outputs"] = time.time() - step
    times["total"] = time.time() - start
    cycles = 2 * design.shift + count * (design.shift + 1) + design.shift
    summary = {
        "configuration": options.config,
        "netlist": os.path.basename(options.netlist),
        "netlist_sha256": patterns.netlist_digest(options.netlist),
        "chain_file": bool(options.chains),
        "seed": options.seed,
        "threads": options.threads,
        "backtracks": options.backtracks,
        "chains": len(design.chains),
        "chain_lengths": [len(chain.cells) for chain in design.chains],
        "shift": design.shift,
        "chain_path_inverters": [sum(chain.hop_parity) + chain.out_parity for chain in design.chains],
        "scan_flops_off_chain": len(design.unchained),
        "clock_gates": sum(1 for instance in design.instances if instance.cell.kind == "clock_gate"),
        "scan_cells_behind_clock_gates": sum(1 for gates in design.scan_gates.values() if gates),
        "patterns": count,
        "chain_test_cycles": 2 * design.shift,
        "tester_cycles": cycles,
        "tester_time_ms": cycles * 10e-9 * 1e3,
        "faults": overall,
        "shadow": shadow,
        "coverage": {view: report.coverages(overall[view], shadow[view]) for view in ("collapsed", "uncollapsed")},
        "causes": causes,
        "excluded": design.excluded,
        "model": {"nodes": len(design.model), "observes": len(design.model.observes),
                  "faults_searched": len(chosen), "x_sources": {key: len(value) for key, value in
                                                                design.x_sources.items()}},
        "clock_effects": fault_list.clock_effects,
        "shift_simulation": shifted,
        "held_cells": fault_list.held_cells(),
        "equivalence_groups_with_mixed_classes": fault_list.disagreements(),
        "engine": engine_summary,
        "engine_command": " ".join(os.path.basename(word) if os.path.isabs(word) else word for word in command),
        "run_time_s": {key: round(value, 1) for key, value in times.items()},
    }
    summary["units"] = units
    report.write_report(os.path.join(options.out, "report.rst"), summary, units)
    report.write_summary(os.path.join(options.out, "summary.json"), summary)
    for name in ("patterns.txt.gz", "faults.txt", "report.rst", "summary.json"):
        if not os.path.getsize(os.path.join(options.out, name)):
            raise GenerateError(f"{name} is empty")
    uncollapsed = overall["uncollapsed"]
    print(f"generate: {count} patterns, {sum(uncollapsed.values())} faults, "
          + ", ".join(f"{klass} {uncollapsed[klass]}" for klass in CLASSES)
          + f", test coverage {summary['coverage']['uncollapsed']['test_coverage']:.2f} %, "
          f"{times['total']:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (DesignError, NetlistError, LibertyError, engine.EngineError, shift.ShiftError, GenerateError,
            RuntimeError) as error:
        print(f"generate: error: {error}", file=sys.stderr)
        sys.exit(1)
