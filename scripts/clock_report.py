#!/usr/bin/env python3
"""Clock insertion delay and skew of the tree and routed layouts, at SS and FF.

Runs scripts/clock_report.tcl in OpenROAD once for each layout and corner, checks every
section against the targets, and writes the insertion delays at the clk_eq pin as CSV and
reStructuredText tables, with each crossing's worst skew and the clock gates whose enables
a crossing reaches as CSV. Exits 1 on a missed target, a failed run or a missing section.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

CLOCKS = ("clk_eq", "clk_h", "clk_q")
CROSSINGS = (("clk_eq", "clk_h"), ("clk_h", "clk_eq"), ("clk_eq", "clk_q"), ("clk_q", "clk_eq"))
CORNERS = ("slow", "fast")
INSERTION_MAX_PS = 420.0
SKEW_MAX_PS = 80.0

INSERTION = re.compile(r"^section insertion (\S+) sinks (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)$")
CROSSING = re.compile(r"^section crossing (\S+) (\S+) endpoints (\d+) pairs (\d+) worst (\S+) between (\S+) (\S+)$")
PORT = re.compile(r"^section port clk_eq driver and pin wire (\S+)$")
ROOT = re.compile(r"^root (\S+) (\S+) (\S+)$")
FALL = re.compile(r"^fall_sink (\S+) (\S+) (\S+)$")
FALL_PATH = re.compile(r"^fall_path (\S+) (setup|hold) to (\S+) slack (\S+)$")
GATES = re.compile(r"^section gates (\d+)$")
GATE = re.compile(r"^gate (\S+) clock (\S+) insertion (\S+) same (\d+) ports (\d+)$")
GATE_PAIR = re.compile(r"^gate_pair (\S+) (\S+) (\S+) (\S+) (\S+)$")
GATE_CROSSING = re.compile(r"^section gate_crossing (\S+) (\S+) gates (\d+) pairs (\d+) worst (?:none|(\S+) between (\S+) (\S+))$")


def run(layout, wires, definition, corner, out):
    stem = os.path.join(out, f"{layout}_{corner}")
    environment = dict(os.environ, DEF=definition, CORNER=corner, WIRES=wires, SINKS=stem + "_sinks.csv")
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    with open(stem + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/clock_report.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(stem + ".log") as log:
        return result.returncode, log.read().splitlines()


def parse(lines):
    found = {"insertion": {}, "crossing": {}, "port": None, "end": False, "root": [], "fall": [], "fall_path": [],
             "gates": None, "gate": {}, "gate_pair": [], "gate_crossing": {}, "gate_note": [], "unparsed": []}
    for line in lines:
        if match := INSERTION.match(line):
            clock, sinks, least, mean, most, skew = match.groups()
            found["insertion"][clock] = dict(sinks=int(sinks), min=float(least), mean=float(mean), max=float(most), skew=float(skew))
        elif match := CROSSING.match(line):
            launch, capture, ends, pairs, worst, start, end = match.groups()
            found["crossing"][(launch, capture)] = dict(endpoints=int(ends), pairs=int(pairs), worst=float(worst), start=start, end=end)
        elif match := PORT.match(line):
            found["port"] = float(match.group(1))
        elif match := ROOT.match(line):
            found["root"].append(float(match.group(3)))
        elif match := FALL.match(line):
            found["fall"].append((match.group(2), float(match.group(3))))
        elif match := FALL_PATH.match(line):
            found["fall_path"].append((match.group(1), match.group(2), match.group(3), float(match.group(4))))
        elif match := GATES.match(line):
            found["gates"] = int(match.group(1))
        elif match := GATE.match(line):
            name, clock, insertion, same, ports = match.groups()
            found["gate"][name] = dict(clock=clock, insertion=float(insertion), same=int(same), ports=int(ports))
        elif match := GATE_PAIR.match(line):
            launch, capture, start, end, skew = match.groups()
            found["gate_pair"].append(dict(launch=launch, capture=capture, start=start, end=end, skew=float(skew)))
        elif match := GATE_CROSSING.match(line):
            launch, capture, gates, pairs, worst, start, end = match.groups()
            found["gate_crossing"][(launch, capture)] = dict(gates=int(gates), pairs=int(pairs),
                                                             worst=None if worst is None else float(worst), start=start, end=end)
        elif line.startswith("gate_off "):
            found["gate_note"].append(line)
        elif line.startswith("gate") or line.startswith("section gate"):
            found["unparsed"].append(line)
        elif line == "section end":
            found["end"] = True
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="DEF of the clock tree stage")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout")
    parser.add_argument("--out", required=True, help="folder for the logs and tables")
    parser.add_argument("--tree-crossing-max", type=float, default=SKEW_MAX_PS,
                        help="crossing skew aim in ps at the tree stage, at most the limit")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    layouts = {"tree": ("placed", arguments.tree), "routed": ("routed", arguments.routed)}
    failures = []
    for name, (_, definition) in layouts.items():
        if not os.path.isfile(definition):
            failures.append(f"{name}: no DEF at {definition}")
    if failures:
        for failure in failures:
            print("FAIL", failure)
        return 1

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for name, (wires, definition) in layouts.items():
            for corner in CORNERS:
                jobs[(name, corner)] = pool.submit(run, name, wires, definition, corner, arguments.out)
    results = {key: job.result() for key, job in jobs.items()}

    rows = []
    crossing_rows = []
    gate_rows = []
    for (layout, corner), (code, lines) in sorted(results.items()):
        where = f"{layout} {corner}"
        if code != 0:
            failures.append(f"{where}: OpenROAD exited {code}, see {arguments.out}/{layout}_{corner}.log")
        found = parse(lines)
        for line in lines:
            if line.startswith("missing"):
                failures.append(f"{where}: {line}")
        if not found["end"]:
            failures.append(f"{where}: the report stops early")
        if found["port"] is None:
            failures.append(f"{where}: no clk_eq port section")
        for clock in CLOCKS:
            figures = found["insertion"].get(clock)
            if figures is None:
                failures.append(f"{where}: no insertion section for {clock}")
                continue
            print(f"{where:12s} {clock:7s} sinks {figures['sinks']:5d}  insertion {figures['min']:6.1f} .. {figures['max']:6.1f} ps"
                  f" (mean {figures['mean']:6.1f})  skew {figures['skew']:5.1f} ps")
            if figures["max"] > INSERTION_MAX_PS:
                failures.append(f"{where}: {clock} insertion {figures['max']:.1f} ps over {INSERTION_MAX_PS:.0f}")
            if figures["skew"] > SKEW_MAX_PS:
                failures.append(f"{where}: {clock} skew {figures['skew']:.1f} ps over {SKEW_MAX_PS:.0f}")
            rows.append(dict(layout=layout, corner=corner, clock=clock, sinks=figures["sinks"], min_ps=figures["min"],
                             mean_ps=figures["mean"], max_ps=figures["max"], skew_ps=figures["skew"]))
        # the divider registers start the divided clocks ahead of every tree, outside the skew target
        if found["root"]:
            print(f"{where:12s} dividers {len(found['root']):3d} registers on the clk_eq input buffer at"
                  f" {min(found['root']):6.1f} .. {max(found['root']):6.1f} ps, outside the trees")
        else:
            failures.append(f"{where}: no divider registers on the clk_eq input buffer")
        # falling-edge registers stand apart from the trees' skew groups, within the insertion target
        for name, insertion in found["fall"]:
            print(f"{where:12s} clk_eq falling edge: {name} insertion {insertion:6.1f} ps")
            if insertion > INSERTION_MAX_PS:
                failures.append(f"{where}: {name} insertion {insertion:.1f} ps over {INSERTION_MAX_PS:.0f}")
            paths = [path for path in found["fall_path"] if path[0] == name]
            if len(paths) != 2:
                failures.append(f"{where}: {name} has {len(paths)} of its setup and hold paths reported")
            for _, kind, end, slack in paths:
                print(f"{where:12s}   {kind} to {end}: slack {slack:6.1f} ps")
        # a clock gate is the capture point of every crossing into its enable
        if found["gates"] is None:
            failures.append(f"{where}: no clock gate section")
        else:
            print(f"{where:12s} clock gates {found['gates']:3d}, {len(found['gate'])} on a functional tree")
        for note in found["gate_note"]:
            print(f"{where:12s} {note}")
        for line in found["unparsed"]:
            failures.append(f"{where}: unparsed line '{line}'")
        for (launch, capture), figures in sorted(found["gate_crossing"].items()):
            if (launch, capture) not in CROSSINGS and figures["pairs"]:
                failures.append(f"{where}: {figures['pairs']} gate pairs from {launch} to {capture}, a crossing the plan does not have")
            listed = sum(1 for pair in found["gate_pair"] if (pair["launch"], pair["capture"]) == (launch, capture))
            if listed != figures["pairs"]:
                failures.append(f"{where}: {launch} to {capture} has {figures['pairs']} gate pairs, {listed} of them listed")

        for launch, capture in CROSSINGS:
            figures = found["crossing"].get((launch, capture))
            gated = found["gate_crossing"].get((launch, capture))
            if figures is None:
                failures.append(f"{where}: no crossing section for {launch} to {capture}")
            else:
                print(f"{where:12s} {launch} to {capture}: {figures['pairs']} register pairs, worst launch less capture"
                      f" {figures['worst']:6.1f} ps ({figures['start']} to {figures['end']})")
            if gated is None:
                failures.append(f"{where}: no gate crossing section for {launch} to {capture}")
            elif gated["pairs"]:
                print(f"{where:12s} {launch} to {capture}: {gated['pairs']} gate pairs at {gated['gates']} gates, worst launch"
                      f" less capture {gated['worst']:6.1f} ps ({gated['start']} to {gated['end']})")
            else:
                print(f"{where:12s} {launch} to {capture}: no gate pairs")
            if figures is None or gated is None:
                continue
            worst = max([figures["worst"]] + ([gated["worst"]] if gated["pairs"] else []), key=abs)
            crossing_rows.append(dict(layout=layout, corner=corner, launch=launch, capture=capture,
                                      register_pairs=figures["pairs"], register_worst_ps=figures["worst"],
                                      gate_pairs=gated["pairs"], gate_worst_ps=gated["worst"], worst_ps=worst))
            # the tree stage is held to the plan's aim, so that the limit does not rest on the draw of one tree
            bound = min(SKEW_MAX_PS, arguments.tree_crossing_max) if layout == "tree" else SKEW_MAX_PS
            if abs(worst) > bound:
                kind = "register" if worst == figures["worst"] else "gate"
                failures.append(f"{where}: {launch} to {capture} skew {worst:.1f} ps over {bound:.0f} ({kind} pair)")

        # every gate with a launch from another clock in its enable cone
        for name, gate in sorted(found["gate"].items()):
            pairs = [pair for pair in found["gate_pair"] if pair["end"].startswith(name + "/")]
            for launch in sorted({pair["launch"] for pair in pairs}):
                own = [pair for pair in pairs if pair["launch"] == launch]
                worst = max(own, key=lambda pair: abs(pair["skew"]))
                print(f"{where:12s} gate {name} ({gate['clock']}): {len(own)} {launch} launches, worst {worst['skew']:6.1f} ps"
                      f" from {worst['start']}")
                gate_rows.append(dict(layout=layout, corner=corner, gate=name, gate_clock=gate["clock"], launch_clock=launch,
                                      launches=len(own), gate_insertion_ps=gate["insertion"], worst_ps=worst["skew"],
                                      worst_launch=worst["start"], launch_registers=" ".join(sorted(pair["start"] for pair in own))))

    with open(os.path.join(arguments.out, "clock_insertion.csv"), "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]) if rows else ["layout"])
        writer.writeheader()
        writer.writerows(rows)
    for name, table_rows in (("crossing_skew.csv", crossing_rows), ("gate_crossings.csv", gate_rows)):
        with open(os.path.join(arguments.out, name), "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=list(table_rows[0]) if table_rows else ["layout"])
            writer.writeheader()
            writer.writerows(table_rows)
    with open(os.path.join(arguments.out, "clock_insertion.rst"), "w") as table:
        table.write("Insertion delay from the clk_eq pin, late arrival with derates (ps)\n\n")
        header = ("Layout", "Corner", "Clock", "Sinks", "Least", "Mean", "Most", "Skew")
        lines = [header] + [(row["layout"], row["corner"], row["clock"], str(row["sinks"]), f"{row['min_ps']:.1f}",
                             f"{row['mean_ps']:.1f}", f"{row['max_ps']:.1f}", f"{row['skew_ps']:.1f}") for row in rows]
        widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        table.write(rule + "\n")
        for index, line in enumerate(lines):
            table.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
            if index == 0:
                table.write(rule + "\n")
        table.write(rule + "\n")

    for failure in failures:
        print("FAIL", failure)
    print("clock_report:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
