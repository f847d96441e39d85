#!/usr/bin/env python3
"""Power of a signed-off layout summed by kind and by unit.

Reads what the sign-off command's power check leaves in its output folder (report.json's figures,
power/instances.tsv, activity/activity.tcl and the Liberty views it read) and the routed netlist,
and prints two tables in mW on the workload at TT: by kind (SRAM clock pins, SRAM data pins, the
limits' fixed SRAM figure, clock tree, clock gates, registers, combinational cells, hold buffers,
repair and port buffers, spares) and by unit (the top's instance that holds each cell).

    python3 scripts/power_table.py --signoff build/rre-compact/signoff --netlist build/rre-compact/8_final.v

A cell whose name does not give its unit (a flat cell of synthesis or a buffer of layout) takes the
unit of the cells that its output drives, else of the cells that drive it. An SRAM's clock pin
draws the energy of its Liberty view's clock pin on each toggle that the workload's activity gives
it; the rest of its row is its data pins and leakage. Each input that is missing or unread stops
the script with an error.
"""

import argparse
import collections
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
KINDS = ["sram_clock_pins", "sram_data_pins", "sram_fixed", "clock_tree", "clock_gates", "registers",
         "combinational", "hold_buffers", "repair_buffers", "spares"]
KIND_TEXT = {
    "sram_clock_pins": "SRAM clock pins",
    "sram_data_pins": "SRAM data pins and leakage",
    "sram_fixed": "SRAM figure of the limits (macro_mw)",
    "clock_tree": "clock tree buffers, muxes, dividers' drivers",
    "clock_gates": "clock gates",
    "registers": "registers",
    "combinational": "combinational cells",
    "hold_buffers": "hold buffers",
    "repair_buffers": "repair and port buffers",
    "spares": "spare cells",
}


def fail(text):
    sys.exit(f"power_table: {text}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def clock_energy(lib_path):
    """Energy in pJ of one toggle of the macro's clock pin: the mean of its rise and fall tables."""
    text = "\n".join(read_lines(lib_path))
    start = re.search(r"pin\s*\(\s*clk\s*\)\s*{", text)
    if not start:
        fail(f"no clk pin in {lib_path}")
    block = text[start.end():start.end() + 4000]
    values = []
    for kind in ("rise_power", "fall_power"):
        match = re.search(kind + r"\([^)]*\)\s*{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
        if not match:
            fail(f"no {kind} on the clk pin in {lib_path}")
        numbers = [float(word) for word in match.group(1).split(",")]
        values.append(sum(numbers) / len(numbers))
    return sum(values) / 2


def read_netlist(path):
    """Instances (name -> master, pins {pin: net}) of a netlist of write_verilog."""
    text = "\n".join(read_lines(path))
    instances = {}
    body = text[text.find(");") + 2:] if "module" in text else ""
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net[1:] if net.startswith("\\") else net
        instances[name] = (master, connections)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def unit_of_name(name):
    if name.startswith("u_"):
        return re.split(r"[.\[/]", name)[0]
    return None


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("ICG"):
        return "clock_gates"
    if re.match(r"(DFF|SDF|DH|DL)", master):
        return "registers"
    if name.startswith(("clkbuf_", "clock_", "input_clk_eq", "input_scan_clk")) or name.startswith("u_clocks."):
        return "clock_tree"
    if name.startswith("hold") or name.startswith("sram_hold"):
        return "hold_buffers"
    if re.match(r"(rebuffer|load_slew|remap|input|output|scan_in_buffer|scan_out_buffer|split)\d*", name):
        return "repair_buffers"
    return "combinational"


def attribute_units(instances, names):
    """Unit of each instance: by its name, else by the units of its loads, else of its drivers."""
    unit = {name: unit_of_name(name) for name in names}
    drivers = {}
    loads = collections.defaultdict(list)
    for name in names:
        master, pins = instances[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(name)
            else:
                loads[net].append(name)
    for direction in ("forward", "backward"):
        for _ in range(40):
            changed = False
            for name in names:
                if unit[name]:
                    continue
                master, pins = instances[name]
                votes = collections.Counter()
                for pin, net in pins.items():
                    if direction == "forward" and pin in OUTPUT_PINS:
                        votes.update(unit[other] for other in loads[net] if unit[other])
                    if direction == "backward" and pin not in OUTPUT_PINS:
                        votes.update(unit[other] for other in drivers.get(net, []) if unit[other])
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
            if not changed:
                break
    return {name: unit[name] or "top" for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder")
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--json", help="also write the tables here")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"missing {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    rows = read_lines(os.path.join(args.signoff, "power", "instances.tsv"))
    if rows[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has an unknown header")
    power = {}
    masters = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) < 6:
            fail(f"unread line in instances.tsv: {row!r}")
        name, master = fields[0], fields[1]
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        power[name] = float(fields[5]) * 1e3
        masters[name] = master

    activity = {}
    for line in read_lines(os.path.join(args.signoff, "activity", "activity.tcl")):
        match = re.match(r'set "::so::activity\((.*)\)" {(\S+) (\S+)}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail("no activity read")

    power_tcl = "\n".join(read_lines(os.path.join(args.signoff, "power", "clocks.tcl")))
    libs = re.search(r"set ::so::libs \[list (.*?)\]\n", power_tcl)
    if not libs:
        fail("no Liberty list in power/clocks.tcl")
    lib_of = {os.path.basename(path.strip('"')).rsplit(".lib", 1)[0]: path.strip('"') for path in libs.group(1).split()}

    instances = read_netlist(args.netlist)
    names = [name for name in power if name in instances]
    missing = [name for name in power if name not in instances and power[name] > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")
    unit = attribute_units(instances, names)

    by_kind = collections.Counter()
    by_unit = collections.Counter()
    by_unit_kind = collections.defaultdict(collections.Counter)
    macros = {}
    for name in names:
        master = masters[name]
        if master.startswith("fakeram"):
            if master not in lib_of:
                fail(f"no Liberty view of {master}")
            rate = activity.get(f"{name}.clk")
            if rate is None:
                fail(f"no activity on {name}.clk")
            clock_mw = clock_energy(lib_of[master]) * 1e-12 * rate * 1e3
            macros[name] = {"master": master, "clock_toggles_per_s": rate, "clock_mw": clock_mw, "row_mw": power[name]}
            parts = {"sram_clock_pins": clock_mw, "sram_data_pins": power[name] - clock_mw}
        else:
            parts = {kind_of(name, master): power[name]}
        for kind, value in parts.items():
            by_kind[kind] += value
            by_unit[unit[name]] += value
            by_unit_kind[unit[name]][kind] += value
    fixed = figures["macro_power_mw"] - sum(item["row_mw"] for item in macros.values())
    by_kind["sram_fixed"] += fixed
    by_unit["SRAM figure of the limits"] += fixed

    total = sum(by_kind.values())
    print(f"power {figures['power_mw']:.2f} mW (sign-off figure); sum of the tables {total:.2f} mW")
    print(f"sign-off kinds: internal {figures['internal_power_mw']:.2f}, switching {figures['switching_power_mw']:.2f}, "
          f"leakage {figures['leakage_power_mw']:.2f}, clock {figures['clock_power_mw']:.2f}, "
          f"sequential {figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
          f"macro {figures['macro_power_mw']:.2f} mW")
    print()
    print(f"{'kind':48s} {'mW':>8s}")
    for kind in KINDS:
        print(f"{KIND_TEXT[kind]:48s} {by_kind[kind]:8.2f}")
    print()
    print(f"{'unit':28s} {'mW':>8s}  of which clock tree, gates, registers")
    for name, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        parts = by_unit_kind[name]
        print(f"{name:28s} {value:8.2f}  {parts['clock_tree']:.2f}, {parts['clock_gates']:.2f}, {parts['registers']:.2f}")
    print()
    print(f"{'SRAM':45s} {'clock MHz':>10s} {'clock mW':>9s} {'row mW':>8s}")
    for name, item in sorted(macros.items()):
        print(f"{name:45s} {item['clock_toggles_per_s'] / 2e6:10.1f} {item['clock_mw']:9.3f} {item['row_mw']:8.3f}")
    if args.json:
        json.dump({"power_mw": figures["power_mw"], "kinds": dict(by_kind), "units": dict(by_unit),
                   "unit_kinds": {name: dict(parts) for name, parts in by_unit_kind.items()}, "macros": macros},
                  open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
