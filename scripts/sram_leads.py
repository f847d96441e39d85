#!/usr/bin/env python3
"""Lead of each SRAM clock pin over its registers, at the tree and routed, SS and FF, and its inputs' hold.

The arrivals come from the clock report's sink tables (every sink's insertion from the clk_eq pin).
Each SRAM's lead is the mean arrival of a set of registers less the arrival at its clock pin, for
three sets: the registers of its own clock, the registers that drive its inputs, and those that
take its read data. The last two come from the routed netlist: the registers behind every input pin
but the clock, and those whose D pin the read data reaches, each kept when its shortest way to the
SRAM crosses at most --levels logic gates (buffers and inverters not counted). The lead is there to
spare hold buffers, and hold is set by the shortest way. The worst hold at FF into each SRAM's
inputs comes from scripts/path_classes.tcl on the FF parasitics (sign-off's), in both modes.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import REGISTER, Netlist  # noqa: E402

LAYOUTS = (("tree", "slow"), ("tree", "fast"), ("routed", "slow"), ("routed", "fast"))
CORNER = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
ROW = re.compile(r"^([^,]+),(func|shift),FF,hold,(\d+),(-?\d+\.\d)?,([^,]*),([^,]*)$")


def short(name):
    match = re.match(r"u_sample_buffer\.g_bank\[(\d+)\]\.u_sram\.g_half\[(\d+)\]", name)
    if match:
        return f"bank {match.group(1)} half {match.group(2)}"
    match = re.match(r"u_sample_buffer\.g_bank\[(\d+)\]", name)
    if match:
        return f"bank {match.group(1)}"
    if name.startswith("u_tap_interp.u_even"):
        return "tap even"
    if name.startswith("u_tap_interp.u_odd"):
        return "tap odd"
    if name.startswith("u_position_model"):
        return "runout"
    return name


def neighbours(netlist, sram, limit):
    """Registers behind the SRAM's inputs and in front of its read data, each with the fewest logic
    levels (buffers and inverters not counted) between it and the SRAM; those past the limit are left out."""
    pins = netlist.cells[sram][1]
    sides = []
    for direction, nets in (("in", [net for pin, nets in pins.items() if pin not in ("clk", "rd_out") for net in nets]),
                            ("out", pins.get("rd_out", []))):
        found = {}
        seen = {}
        stack = [(net, 0) for net in nets]
        while stack:
            net, levels = stack.pop()
            if direction == "in":
                driver = netlist.driver(net)
                steps = [driver] if driver else []
            else:
                steps = netlist.loads.get(net, [])
            for cell, pin in steps:
                kind = netlist.kind(cell)
                if kind == "sequential":
                    is_register = bool(REGISTER.match(netlist.cells[cell][0]))
                    if is_register and (direction == "in" or pin == "D") and levels < found.get(cell, levels + 1):
                        found[cell] = levels
                    continue
                if kind == "tie":
                    continue
                step = levels + (kind == "logic")
                if seen.get(cell, step + 1) <= step:
                    continue
                seen[cell] = step
                following = netlist.input_nets(cell) if direction == "in" else netlist.output_nets(cell)
                stack.extend((other, step) for other in following)
        near = {cell for cell, levels in found.items() if levels <= limit}
        sides.append((near, max(found.values(), default=0), len(found) - len(near)))
    return sides


def read_sinks(path):
    if not os.path.isfile(path):
        sys.exit(f"sram_leads: missing {path}")
    sinks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if set(row) != {"clock", "corner", "pin", "insertion_ps"}:
                sys.exit(f"sram_leads: unexpected columns in {path}")
            sinks[row["pin"]] = (row["clock"], float(row["insertion_ps"]))
    if not sinks:
        sys.exit(f"sram_leads: no sinks in {path}")
    return sinks


def hold_session(mode, arguments):
    stem = os.path.join(arguments.reports, f"sram_hold_{mode}_FF")
    environment = dict(os.environ, DEF=arguments.definition, SPEF=arguments.spef_ff,
                       SDC=getattr(arguments, f"sdc_{mode}"), CORNER="FF", SRAM_OUT=stem + ".csv", CLASSES="0")
    if os.path.exists(stem + ".csv"):
        os.remove(stem + ".csv")
    with open(stem + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 "scripts/path_classes.tcl"], env=environment, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, stem


def text_table(rows):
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
    parser.add_argument("--clock-report", required=True, help="folder of the clock report's *_sinks.csv")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lead", type=float, required=True, help="planned lead in ps")
    parser.add_argument("--tolerance", type=float, required=True, help="its tolerance in ps")
    parser.add_argument("--def", dest="definition", required=True, help="final DEF, for the hold sessions")
    parser.add_argument("--spef-ff", required=True, help="parasitics for FF, the sign-off command's FF.spef")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--reports", required=True, help="folder for the sessions' logs and tables")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--csv", required=True, help="CSV table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--levels", type=int, default=4, help="most logic levels between an SRAM and a register beside it")
    arguments = parser.parse_args()

    failures = []
    for path in (arguments.netlist, arguments.definition, arguments.sdc_func, arguments.sdc_shift,
                 arguments.spef_ff):
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    if failures:
        for failure in failures:
            print("FAIL", failure)
        print("sram_leads: FAIL")
        return 1
    os.makedirs(arguments.reports, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        sessions = {mode: pool.submit(hold_session, mode, arguments) for mode in MODES}
        netlist = Netlist(arguments.netlist)
        srams = sorted(name for name, (cell_type, _) in netlist.cells.items() if cell_type.startswith("fakeram"))
        if not srams:
            failures.append(f"no SRAM in {arguments.netlist}")
        sides = {sram: neighbours(netlist, sram, arguments.levels) for sram in srams}
        sinks = {layout: read_sinks(os.path.join(arguments.clock_report, f"{layout[0]}_{layout[1]}_sinks.csv"))
                 for layout in LAYOUTS}
        results = {mode: job.result() for mode, job in sessions.items()}

    # leads
    rows = []
    for layout in LAYOUTS:
        table = sinks[layout]
        own = {}
        for pin, (clock, time) in table.items():
            instance = pin.rsplit("/", 1)[0]
            if instance not in netlist.cells:
                failures.append(f"{layout[0]} {layout[1]}: sink {pin} is not in {arguments.netlist}")
                continue
            if netlist.cells[instance][0].startswith("fakeram") or clock not in ("clk_eq", "clk_h", "clk_q"):
                continue
            own.setdefault(clock, []).append(time)
        for sram in srams:
            pin = f"{sram}/clk"
            if pin not in table:
                failures.append(f"{layout[0]} {layout[1]}: no sink row for {pin}")
                continue
            clock, arrival = table[pin]
            (behind, _, _), (ahead, _, _) = sides[sram]
            row = dict(sram=sram, layout=layout[0], corner=CORNER[layout[1]], clock=clock, arrival_ps=arrival,
                       own_registers=len(own.get(clock, [])), own_mean_ps=statistics.mean(own[clock]))
            row["own_lead_ps"] = row["own_mean_ps"] - arrival
            for side, registers in (("input", behind), ("output", ahead)):
                times = []
                for register in registers:
                    if f"{register}/CLK" in table:
                        times.append(table[f"{register}/CLK"][1])
                    else:
                        failures.append(f"{layout[0]} {layout[1]}: register {register} beside {short(sram)} has no sink row")
                row[f"{side}_registers"] = len(times)
                row[f"{side}_mean_ps"] = statistics.mean(times) if times else None
                row[f"{side}_lead_ps"] = row[f"{side}_mean_ps"] - arrival if times else None
            row["within_tolerance"] = abs(row["own_lead_ps"] - arguments.lead) <= arguments.tolerance
            rows.append(row)

    # hold at the inputs
    hold = {}
    for mode in MODES:
        code, stem = results[mode]
        log = open(stem + ".log").read()
        if code != 0:
            failures.append(f"{mode} FF: the hold session exited {code}, see {stem}.log")
            failures.extend(f"{mode} FF: {line}" for line in re.findall(r"^FAIL .*$", log, re.M))
            continue
        if f"path_classes: {mode} FF done" not in log:
            failures.append(f"{mode} FF: the hold session stopped early, see {stem}.log")
        for line in re.findall(r"^\[(?:WARNING|ERROR) .*$", log, re.M):
            failures.append(f"{mode} FF: {line}")
        lines = open(stem + ".csv").read().splitlines() if os.path.isfile(stem + ".csv") else []
        if not lines or lines[0] != "sram,mode,corner,check,pins,slack_ps,startpoint,endpoint":
            failures.append(f"{mode} FF: no table {stem}.csv")
            continue
        for line in lines[1:]:
            match = ROW.match(line)
            if not match or match.group(2) != mode:
                failures.append(f"{mode} FF: unparsed row '{line}'")
                continue
            sram, _, pins, slack, start, end = match.groups()
            if slack is None:
                failures.append(f"{mode} FF: no hold path into {sram}")
                continue
            hold[(sram, mode)] = dict(pins=int(pins), slack=float(slack), start=start, end=end)
    for sram in srams:
        for mode in MODES:
            if (sram, mode) not in hold and not any(failure.startswith(f"{mode} FF: the hold session") for failure in failures):
                failures.append(f"{mode} FF: no hold row for {sram}")

    # tables
    with open(arguments.csv, "w", newline="") as handle:
        fields = ["sram", "layout", "corner", "clock", "arrival_ps", "own_registers", "own_mean_ps", "own_lead_ps",
                  "within_tolerance", "input_registers", "input_mean_ps", "input_lead_ps", "output_registers",
                  "output_mean_ps", "output_lead_ps", "input_levels", "input_beyond", "output_levels", "output_beyond", "hold_func_ff_ps",
                  "hold_func_ff_start", "hold_func_ff_end", "hold_shift_ff_ps", "hold_shift_ff_start", "hold_shift_ff_end"]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            out = {key: (f"{value:.1f}" if isinstance(value, float) else value) for key, value in row.items()}
            (_, out["input_levels"], out["input_beyond"]), (_, out["output_levels"], out["output_beyond"]) = sides[row["sram"]]
            for mode in MODES:
                figures = hold.get((row["sram"], mode))
                if figures:
                    out[f"hold_{mode}_ff_ps"] = f"{figures['slack']:.1f}"
                    out[f"hold_{mode}_ff_start"] = figures["start"]
                    out[f"hold_{mode}_ff_end"] = figures["end"]
            writer.writerow(out)

    def number(value):
        return "" if value is None else f"{value:.1f}"

    with open(arguments.out, "w") as text:
        text.write(f"SRAM clock pin leads (ps): the mean arrival of a set of registers less the SRAM's own arrival, from\n"
                   f"{os.path.abspath(arguments.clock_report)} and the registers of {os.path.abspath(arguments.netlist)}.\n"
                   f"The plan's lead over the SRAM's own clock is {arguments.lead:.0f} ps within {arguments.tolerance:.0f} ps.\n")
        for layout in LAYOUTS:
            chosen = [row for row in rows if (row["layout"], row["corner"]) == (layout[0], CORNER[layout[1]])]
            lines = [["SRAM", "Clock", "Arrival", "Own mean", "Own lead", "Within", "In regs", "In lead", "Out regs", "Out lead"]]
            for row in chosen:
                lines.append([short(row["sram"]), row["clock"], number(row["arrival_ps"]), number(row["own_mean_ps"]),
                              number(row["own_lead_ps"]), "yes" if row["within_tolerance"] else "no",
                              str(row["input_registers"]), number(row["input_lead_ps"]), str(row["output_registers"]),
                              number(row["output_lead_ps"])])
            text.write(f"\n{layout[0].capitalize()} stage, {CORNER[layout[1]]}\n\n{text_table(lines)}\n")
        lines = [["SRAM", "Input levels", "Read levels", "Hold func FF", "Hold shift FF", "Worst start (func)"]]
        for sram in srams:
            func = hold.get((sram, "func"))
            shift = hold.get((sram, "shift"))
            (_, levels_in, beyond_in), (_, levels_out, beyond_out) = sides[sram]
            if beyond_in or beyond_out:
                print(f"sram_leads: {short(sram)}: {beyond_in} input and {beyond_out} read registers lie past {arguments.levels} levels, left out")
            lines.append([short(sram), str(levels_in), str(levels_out), number(func and func["slack"]),
                          number(shift and shift["slack"]), re.sub(r"/[^/]*$", "", func["start"]) if func else ""])
        text.write("\nWorst hold (ps) into each SRAM's inputs at FF, with the parasitics\n"
                   f"{os.path.abspath(arguments.spef_ff)}, and the most logic levels on the shortest way\n"
                   "between the SRAM and one of its registers\n\n"
                   f"{text_table(lines)}\n")
    print(open(arguments.out).read())
    misses = sum(1 for row in rows if not row["within_tolerance"])
    print(f"sram_leads: {misses} of {len(rows)} pins outside {arguments.lead:.0f} +- {arguments.tolerance:.0f} ps of their own registers")
    for failure in failures:
        print("FAIL", failure)
    print("sram_leads:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
