#!/usr/bin/env python3
"""Worst setup at SS and worst hold at FF by path class, in each mode, on sign-off's parasitics.

Runs scripts/path_classes.tcl once for each corner and mode (one corner a session), then writes the
classes' worst slack as reStructuredText and CSV, with the hold buffers that the layout holds.
Exits 1 on a missing input, a failed or unfinished session, a warning in a session's log, an
unparsed row, a class that has no paths where it must, or a negative slack.
"""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

SESSIONS = (("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift"))
CAPTURE_SESSIONS = (("SS", "capture"), ("FF", "capture"))
CHECK = {"SS": "setup", "FF": "hold"}

# class, starts, ends
CLASSES = (
    ("clk_eq registers", "clk_eq registers", "clk_eq register D pins"),
    ("clk_h registers", "clk_h registers", "clk_h register D pins"),
    ("clk_q registers", "clk_q registers", "clk_q register D pins"),
    ("clk_eq -> clk_h", "clk_eq registers", "clk_h register D pins"),
    ("clk_h -> clk_eq", "clk_h registers", "clk_eq register D pins"),
    ("clk_eq -> clk_q", "clk_eq registers", "clk_q register D pins"),
    ("clk_q -> clk_eq", "clk_q registers", "clk_eq register D pins"),
    ("clk_h -> clk_q", "clk_h registers", "clk_q register D pins"),
    ("clk_q -> clk_h", "clk_q registers", "clk_h register D pins"),
    ("capture to SRAM write data", "u_capture.* registers", "sample banks' wd_in"),
    ("other SRAM inputs", "registers, SRAMs, input ports", "SRAM inputs, less the class above"),
    ("SRAM read to registers", "SRAM clock pins (rd_out)", "register D pins"),
    ("input ports to registers", "input ports", "register D pins"),
    ("registers to output ports", "registers", "output ports"),
    ("scan inputs", "registers, SRAMs, input ports", "scan flops' SI"),
    ("clock gate enables", "registers, SRAMs, input ports", "clock gates' ENA"),
    ("asynchronous resets", "registers, SRAMs, input ports", "RESETN, SETN"),
    ("other", "every other pair", "(scan enables are held)"),
)
# the plan has no path between clk_h and clk_q, and every other pair of groups is expected empty
MAY_BE_EMPTY = {"clk_h -> clk_q", "clk_q -> clk_h", "other"}
ROW = re.compile(r"^([^,]+),(func|shift|capture),(SS|FF),(setup|hold),(\d+),(-?\d+\.\d)?,([^,]*),([^,]*)$")
HOLD_CELLS = (("hold", re.compile(r"^hold\d+$")), ("sram_hold", re.compile(r"^sram_hold\d+$")),
              ("ECO hold", re.compile(r"^eco_\w+_hold\d+$")))


def hold_cells(definition):
    """Hold buffers of the layout by name, from the DEF's components."""
    counts = collections.Counter()
    masters = collections.Counter()
    inside = False
    components = 0
    with open(definition) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                components += 1
                words = line.split()
                for label, pattern in HOLD_CELLS:
                    if pattern.match(words[1]):
                        counts[label] += 1
                        masters[re.sub(r"_ASAP7_75t_\w+$", "", words[2])] += 1
    if not components:
        return None, None
    return counts, masters


def run(session, arguments):
    corner, mode = session
    stem = os.path.join(arguments.reports, f"path_classes_{mode}_{corner}")
    environment = dict(os.environ, DEF=arguments.definition, SPEF=getattr(arguments, f"spef_{corner.lower()}"),
                       SDC=getattr(arguments, f"sdc_{mode}"), CORNER=corner, OUT=stem + ".csv")
    environment.pop("SRAM_OUT", None)
    environment.pop("CLASSES", None)
    if os.path.exists(stem + ".csv"):
        os.remove(stem + ".csv")
    with open(stem + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 "scripts/path_classes.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, stem


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the layout")
    parser.add_argument("--spef-ss", required=True, help="parasitics for SS, the sign-off command's SS.spef")
    parser.add_argument("--spef-ff", required=True, help="parasitics for FF, the sign-off command's FF.spef")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--sdc-capture", help="capture constraints, for a layout that has the mode")
    parser.add_argument("--reports", required=True, help="folder for the sessions' logs and tables")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--csv", required=True, help="CSV table")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    arguments = parser.parse_args()
    global SESSIONS
    if arguments.sdc_capture:
        SESSIONS = SESSIONS + CAPTURE_SESSIONS

    failures = []
    for path in (arguments.definition, arguments.sdc_func, arguments.sdc_shift, arguments.sdc_capture or arguments.sdc_func,
                 arguments.spef_ss, arguments.spef_ff):
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    if failures:
        for failure in failures:
            print("FAIL", failure)
        print("path_classes: FAIL")
        return 1
    os.makedirs(arguments.reports, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {session: pool.submit(run, session, arguments) for session in SESSIONS}
    results = {}
    for session, job in jobs.items():
        corner, mode = session
        code, stem = job.result()
        log = open(stem + ".log").read()
        if code != 0:
            failures.append(f"{mode} {corner}: the session exited {code}, see {stem}.log")
            failures.extend(f"{mode} {corner}: {line}" for line in re.findall(r"^FAIL .*$", log, re.M))
            continue
        if f"path_classes: {mode} {corner} done" not in log:
            failures.append(f"{mode} {corner}: the session stopped early, see {stem}.log")
        for line in re.findall(r"^\[(?:WARNING|ERROR) .*$", log, re.M):
            failures.append(f"{mode} {corner}: {line}")
        if not os.path.isfile(stem + ".csv"):
            failures.append(f"{mode} {corner}: no table {stem}.csv")
            continue
        lines = open(stem + ".csv").read().splitlines()
        if not lines or lines[0] != "class,mode,corner,check,endpoints,slack_ps,startpoint,endpoint":
            failures.append(f"{mode} {corner}: {stem}.csv has no header")
            continue
        for line in lines[1:]:
            match = ROW.match(line)
            if not match or match.group(2) != mode or match.group(3) != corner or match.group(4) != CHECK[corner]:
                failures.append(f"{mode} {corner}: unparsed row '{line}'")
                continue
            name, _, _, check, count, slack, start, end = match.groups()
            if name not in {item[0] for item in CLASSES}:
                failures.append(f"{mode} {corner}: unknown class '{name}'")
                continue
            results[(name, mode, check)] = dict(endpoints=int(count), slack=None if slack is None else float(slack),
                                                start=start, end=end)

    for name, _, _ in CLASSES:
        for corner, mode in SESSIONS:
            figures = results.get((name, mode, CHECK[corner]))
            if figures is None:
                if not any(failure.startswith(f"{mode} {corner}: the session") for failure in failures):
                    failures.append(f"{mode} {corner}: no row for {name}")
                continue
            if figures["endpoints"] == 0 and name not in MAY_BE_EMPTY:
                failures.append(f"{mode} {corner}: {name} has no {CHECK[corner]} paths")
            if figures["slack"] is not None and figures["slack"] < 0:
                failures.append(f"{mode} {corner}: {name} {CHECK[corner]} slack {figures['slack']:.1f} ps")
    counts, masters = hold_cells(arguments.definition)
    if counts is None:
        failures.append(f"no components in {arguments.definition}")

    # tables
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "starts", "ends", "mode", "corner", "check", "endpoints", "slack_ps", "startpoint", "endpoint"])
        for name, starts, ends in CLASSES:
            for corner, mode in SESSIONS:
                figures = results.get((name, mode, CHECK[corner]))
                if figures:
                    writer.writerow([name, starts, ends, mode, corner, CHECK[corner], figures["endpoints"],
                                     "" if figures["slack"] is None else f"{figures['slack']:.1f}", figures["start"], figures["end"]])

    def cell(name, mode, check, key):
        figures = results.get((name, mode, check))
        if figures is None:
            return "not run"
        if key == "endpoints":
            return str(figures["endpoints"])
        return "no paths" if figures["slack"] is None else f"{figures['slack']:.1f}"

    definitions = [["Class", "Starts", "Ends"]] + [list(item) for item in CLASSES]
    modes = ["func", "shift"] + (["capture"] if arguments.sdc_capture else [])
    slacks = [["Class"] + [f"{mode.capitalize()} {column}" for mode in modes for column in ("ends", "setup SS", "hold FF")]]
    for name, _, _ in CLASSES:
        row = [name]
        for mode in modes:
            row += [cell(name, mode, "hold", "endpoints"), cell(name, mode, "setup", "slack"), cell(name, mode, "hold", "slack")]
        slacks.append(row)
    paths = [["Class", "Mode", "Check", "Slack ps", "Start", "End"]]
    for name, _, _ in CLASSES:
        for corner, mode in SESSIONS:
            figures = results.get((name, mode, CHECK[corner]))
            if figures and figures["slack"] is not None:
                paths.append([name, mode, f"{CHECK[corner]} {corner}", f"{figures['slack']:.1f}",
                              re.sub(r"/[^/]*$", "", figures["start"]) if "/" in figures["start"] else figures["start"],
                              figures["end"]])
    with open(arguments.out, "w") as text:
        text.write(f"Worst slack (ps) by path class of {os.path.abspath(arguments.definition)}, with the parasitics\n"
                   f"{os.path.abspath(arguments.spef_ss)} at SS and {os.path.abspath(arguments.spef_ff)} at FF,\n"
                   f"the constraints {', '.join(path for path in (arguments.sdc_func, arguments.sdc_shift, arguments.sdc_capture) if path)} and propagated clocks. A register's clock is the tree that reaches its clock pin, in every mode. Shift\n"
                   "opens the clock gates where the settings do (shift_gates_open). Ends counts the endpoints at FF.\n"
                   "The constraints choose each port budget's reference register while the gates are still closed,\n"
                   "so in shift the paths from and to ports can differ from sign-off's by a few ps.\n\n")
        text.write(table(definitions) + "\n\n" + table(slacks) + "\n\n" + table(paths) + "\n")
        if counts is not None:
            text.write("\nHold buffers in the layout: " + ", ".join(f"{counts[label]} {label}" for label, _ in HOLD_CELLS)
                       + " (" + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ").\n")
    print(open(arguments.out).read())
    for failure in failures:
        print("FAIL", failure)
    print("path_classes:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
