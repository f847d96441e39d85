"""Fault list, report and summary of a generator run."""

import json

from faults import CLASSES, NAMES, UNDETECTABLE


def unit_of(design, index, cache):
    """Report unit of a cell: its first name component, or for a buffer without one, what it serves."""
    if index in cache:
        return cache[index]
    name = design.instances[index].name
    head = name.split(".", 1)[0]
    if head.startswith("u_"):
        cache[index] = head
        return head
    if index in design.clock_cone:
        cache[index] = "clock network"
        return cache[index]
    # follow buffers forward to the first named load
    seen = {index}
    frontier = [index]
    for _ in range(16):
        following = []
        for current in frontier:
            instance = design.instances[current]
            for output in design.output_pins(instance):
                for load, _ in design.loads.get(instance.pins[output], ()):
                    load_head = design.instances[load].name.split(".", 1)[0]
                    if load_head.startswith("u_"):
                        cache[index] = load_head
                        return load_head
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
        frontier = following
        if not frontier:
            break
    cache[index] = "ports and repair buffers"
    return cache[index]


def tally(fault_list):
    """Counts by class, uncollapsed and collapsed, overall and by unit, with the SRAM shadow apart."""
    design = fault_list.design
    cache = {}
    overall = {"uncollapsed": dict.fromkeys(CLASSES, 0), "collapsed": dict.fromkeys(CLASSES, 0)}
    shadow = {"uncollapsed": 0, "collapsed": 0}
    units = {}
    for fault in fault_list.faults:
        unit = unit_of(design, fault.cell, cache)
        units.setdefault(unit, {"uncollapsed": dict.fromkeys(CLASSES, 0), "collapsed": dict.fromkeys(CLASSES, 0),
                                "shadow": {"uncollapsed": 0, "collapsed": 0}})
        overall["uncollapsed"][fault.klass] += 1
        units[unit]["uncollapsed"][fault.klass] += 1
        if fault.klass == "AU":
            causes = units[unit].setdefault("untestable_causes", {})
            causes[fault.cause] = causes.get(fault.cause, 0) + 1
        if fault.klass == "AU" and fault.cause == "SRAM shadow":
            shadow["uncollapsed"] += 1
            units[unit]["shadow"]["uncollapsed"] += 1
    for group in fault_list.groups:
        fault = fault_list.group_class(group)
        unit = unit_of(design, fault.cell, cache)
        overall["collapsed"][fault.klass] += 1
        units[unit]["collapsed"][fault.klass] += 1
        if fault.klass == "AU" and fault.cause == "SRAM shadow":
            shadow["collapsed"] += 1
            units[unit]["shadow"]["collapsed"] += 1
    return overall, shadow, units


def coverages(counts, shadow):
    total = sum(counts.values())
    detected = counts["DT"] + counts["DI"]
    undetectable = sum(counts[klass] for klass in UNDETECTABLE)
    return {
        "fault_coverage": percent(detected, total),
        "test_coverage": percent(detected, total - undetectable),
        "test_coverage_outside_shadow": percent(detected, total - undetectable - shadow),
    }


def percent(part, whole):
    return round(100.0 * part / whole, 3) if whole else 0.0


def write_faults(path, fault_list):
    with open(path, "w") as handle:
        handle.write("# pin stuck-value class first-pattern (AU-shadow is AU in the SRAM shadow)\n")
        for fault in fault_list.faults:
            klass = "AU-shadow" if fault.klass == "AU" and fault.cause == "SRAM shadow" else fault.klass
            pattern = "-" if fault.pattern is None else str(fault.pattern)
            handle.write(f"{fault_list.name(fault)} {fault.value} {klass} {pattern}\n")


def table(headers, rows):
    widths = [max(len(str(row[k])) for row in [headers] + rows) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(headers[k]).ljust(widths[k]) for k in range(len(headers))), rule]
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(headers))))
    lines.append(rule)
    return "\n".join(lines)


def write_report(path, summary, units):
    lines = []
    title = f"Stuck-at patterns of {summary['configuration']}"
    lines += [title, "=" * len(title), ""]
    lines.append(f"The patterns were generated from {summary['netlist']} (sha256 {summary['netlist_sha256']}) "
                 f"with seed {summary['seed']}, {summary['threads']} threads and a backtrack limit of "
                 f"{summary['backtracks']}. The chains were traced from the scan inputs"
                 + (" and agree with the chain file." if summary["chain_file"] else "; no chain file was given.")
                 + " Every expected value was recomputed by the front end's own simulation of the model"
                 " and agrees with the engine's, and the chain test's unload, written from the chains' structure,"
                 " agrees with the same simulation shifting the flush.")
    lines.append("")
    lines += ["Results", "-------", ""]
    rows = [
        ["Patterns", f"{summary['patterns']} after the chain test"],
        ["Chains", f"{summary['chains']} (longest {summary['shift']} cells)"],
        ["Scan cells behind clock gates", f"{summary['scan_cells_behind_clock_gates']} "
                                          f"({summary['clock_gates']} clock gates)"],
        ["Scan-capable flip-flops on no chain", summary["scan_flops_off_chain"]],
        ["Tester cycles at 100 MHz", f"{summary['tester_cycles']} ({summary['tester_time_ms']:.3f} ms)"],
    ]
    shifted = summary.get("shift_simulation")
    if shifted:
        rows.append(["Scan enable faults stuck inactive, chain test shift simulation",
                     f"{shifted['credited']} of the {shifted['candidates']} that the flush analysis left are shown "
                     f"({shifted['candidates_without_node']} without a model node); "
                     f"{shifted['flush_credits_withdrawn']} of its {shifted['flush_credited']} credits are not "
                     f"shown and count as AU"])
    for view in ("collapsed", "uncollapsed"):
        figures = summary["coverage"][view]
        rows.append([f"Fault coverage, {view}", f"{figures['fault_coverage']:.3f} %"])
        rows.append([f"Test coverage, {view}", f"{figures['test_coverage']:.3f} %"])
        rows.append([f"Test coverage outside the SRAM shadow, {view}",
                     f"{figures['test_coverage_outside_shadow']:.3f} %"])
    lines += [table(["Figure", "Value"], rows), ""]
    lines.append("Tester cycles are 2L for the chain test, then patterns x (L + 1) + L, with L the longest chain."
                 " The chain test holds the inputs at 0 and shifts the flush 0011 through every chain, and the"
                 " DI class counts only what it shows. Fault coverage is"
                 " (DT + DI) / all faults, test coverage (DT + DI) / (all - UD), and the last figure also"
                 " leaves out the SRAM shadow.")
    lines.append("")

    lines += ["Faults by class", "---------------", ""]
    rows = []
    for klass in CLASSES:
        rows.append([klass, NAMES[klass], summary["faults"]["collapsed"][klass],
                     summary["faults"]["uncollapsed"][klass]])
        if klass == "AU":
            rows.append(["", "of which in the SRAM shadow", summary["shadow"]["collapsed"],
                         summary["shadow"]["uncollapsed"]])
    rows.append(["", "all faults", sum(summary["faults"]["collapsed"].values()),
                 sum(summary["faults"]["uncollapsed"].values())])
    lines += [table(["Class", "Meaning", "Collapsed", "Uncollapsed"], rows), ""]

    lines += ["Causes", "------", ""]
    rows = [[klass, cause, count] for (klass, cause), count in sorted(summary["causes"].items())]
    lines += [table(["Class", "Cause", "Uncollapsed"], rows), ""]

    lines += ["Faults stopped by the test mode", "-------------------------------", ""]
    lines.append("In scan mode the reset synchronizers are cleared, so these non-scan cells hold a known value"
                 " through capture, and the registers behind their synchronous resets capture only reset values:")
    lines.append("")
    rows = [[name, pin, value] for name, pin, value in summary["held_cells"]]
    lines += [table(["Cell", "Pin", "Value"], rows) if rows else "None.", ""]
    lines.append("ATPG-untestable faults by unit and cause (uncollapsed). A fault that the search gives up"
                 " only under the constraints is put down to a held value where the fault site holds its stuck"
                 " value in capture, or where every path from it to an observe point is blocked by held values,"
                 " and to X sources otherwise.")
    lines.append("")
    cause_names = sorted({cause for unit in units.values() for cause in unit.get("untestable_causes", {})})
    rows = []
    for unit in sorted(units):
        causes = units[unit].get("untestable_causes", {})
        if causes:
            rows.append([unit] + [causes.get(cause, 0) for cause in cause_names])
    headers = ["Unit"] + [f"({k + 1})" for k in range(len(cause_names))]
    lines += [table(headers, rows) if rows else "None.", ""]
    for k, cause in enumerate(cause_names):
        lines.append(f"({k + 1}) {cause}")
    lines.append("")

    lines += ["Faults by unit", "--------------", ""]
    lines.append("Collapsed counts. Buffers without a unit name are counted with the unit that they drive.")
    lines.append("")
    rows = []
    for unit in sorted(units):
        counts = units[unit]["collapsed"]
        figures = coverages(counts, units[unit]["shadow"]["collapsed"])
        rows.append([unit] + [counts[klass] for klass in CLASSES] + [units[unit]["shadow"]["collapsed"],
                     f"{figures['test_coverage']:.2f}"])
    lines += [table(["Unit"] + CLASSES + ["shadow", "TC %"], rows), ""]
    lines.append("The same by uncollapsed counts:")
    lines.append("")
    rows = []
    for unit in sorted(units):
        counts = units[unit]["uncollapsed"]
        figures = coverages(counts, units[unit]["shadow"]["uncollapsed"])
        rows.append([unit] + [counts[klass] for klass in CLASSES] + [units[unit]["shadow"]["uncollapsed"],
                     f"{figures['test_coverage']:.2f}"])
    lines += [table(["Unit"] + CLASSES + ["shadow", "TC %"], rows), ""]

    lines += ["Excluded cells", "--------------", ""]
    rows = [[reason, count] for reason, count in sorted(summary["excluded"].items())]
    lines += [table(["Reason", "Cells"], rows), ""]

    lines += ["Run time", "--------", ""]
    rows = [[step, f"{seconds:.1f}"] for step, seconds in summary["run_time_s"].items()]
    lines += [table(["Step", "Seconds"], rows), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_summary(path, summary):
    data = dict(summary)
    data["causes"] = {f"{klass} {cause}": count for (klass, cause), count in sorted(summary["causes"].items())}
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2, sort_keys=True)
        handle.write("\n")
