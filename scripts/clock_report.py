#!/usr/bin/env python3
"""Clock insertion delay and skew of the tree and routed layouts, at SS and FF.

Runs scripts/clock_report.tcl in OpenROAD once for each layout and corner, checks every
section against the targets, and writes the insertion delays at the clk_eq pin as CSV and
reStructuredText tables. Exits 1 on a missed target, a failed run or a missing section.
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
    found = {"insertion": {}, "crossing": {}, "port": None, "end": False, "root": [], "fall": [], "fall_path": []}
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
        elif line == "section end":
            found["end"] = True
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="DEF of the clock tree stage")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout")
    parser.add_argument("--out", required=True, help="folder for the logs and tables")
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
        for launch, capture in CROSSINGS:
            figures = found["crossing"].get((launch, capture))
            if figures is None:
                failures.append(f"{where}: no crossing section for {launch} to {capture}")
                continue
            print(f"{where:12s} {launch} to {capture}: {figures['pairs']} register pairs, worst launch less capture"
                  f" {figures['worst']:6.1f} ps ({figures['start']} to {figures['end']})")
            if abs(figures["worst"]) > SKEW_MAX_PS:
                failures.append(f"{where}: {launch} to {capture} skew {figures['worst']:.1f} ps over {SKEW_MAX_PS:.0f}")

    with open(os.path.join(arguments.out, "clock_insertion.csv"), "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]) if rows else ["layout"])
        writer.writeheader()
        writer.writerows(rows)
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
