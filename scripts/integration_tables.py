#!/usr/bin/env python3
"""Pin, insertion, crossing and scan_en tables of a routed layout, as a fragment of the integration notes.

It reads a build folder after make signoff (or make eco-signoff) and the reports made on it: 8_final.def, the
floorplan log's pin regions, the scan chains' stitch list, clock_report/ (make clock_report or eco-clock-report), reports/crossings.rst (make
crossing-table) and reports/scan_en_SS.txt and scan_en_FF.txt (make scan-en-report). It fails, and writes nothing, on
a missing file, a missing section, a line that it cannot read or a pin off its edge.
"""

import argparse
import os
import re
import sys


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return handle.read()


EDGES = (
    ("west", "LEFT", "``smp_data``, ``smp_valid``", re.compile(r"smp_")),
    ("east", "RIGHT", "``out_data``, ``out_valid``, ``out_ready``", re.compile(r"out_")),
    ("north", "TOP", "``pes_*``, ``cmd_*``, ``sts_*``", re.compile(r"(pes|cmd|sts)_")),
    ("south", "BOTTOM", "clock, reset, ``div_phase`` and scan pins", re.compile(r"")),
)


def edge_of(name):
    for edge, _, _, pattern in EDGES:
        if pattern.match(name):
            return edge
    raise Missing(f"port {name} belongs to no edge")


def read_pins(def_path):
    """Die size in um and every port's layer, centre and the edges that its shape touches."""
    text = read(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Missing(f"{def_path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    lx, ly, ux, uy = (int(v) for v in die.groups())
    if (lx, ly) != (0, 0):
        raise Missing(f"{def_path}: die does not start at the origin")
    pins = {}
    for entry in section.group(2).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+) \+ NET", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name:
            raise Missing(f"{def_path}: cannot read pin entry {entry[:60]!r}")
        if name.group(1) in ("VDD", "VSS"):
            continue
        if not (layer and placed):
            raise Missing(f"{def_path}: pin {name.group(1)} has no layer or place")
        if placed.group(3) != "N":
            raise Missing(f"{def_path}: pin {name.group(1)} has orientation {placed.group(3)}, only N is read")
        x, y = int(placed.group(1)), int(placed.group(2))
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        touches = set()
        if x + x0 == 0:
            touches.add("west")
        if x + x1 == ux:
            touches.add("east")
        if y + y0 == 0:
            touches.add("south")
        if y + y1 == uy:
            touches.add("north")
        pins[name.group(1)] = {"layer": layer.group(1), "x": x / dbu, "y": y / dbu, "touches": touches}
    if int(section.group(1)) != len(pins) + sum(1 for p in ("VDD", "VSS") if f"- {p} + NET" in section.group(2)):
        raise Missing(f"{def_path}: PINS counts {section.group(1)}, read {len(pins)} signal pins")
    return ux / dbu, uy / dbu, pins


def read_regions(log_path):
    regions = {}
    for match in re.finditer(r"PPL-0067\] Restrict pins .* to region ([\d.]+)u-([\d.]+)u at the (\w+) edge", read(log_path)):
        regions[match.group(3)] = (float(match.group(1)), float(match.group(2)))
    for _, side, _, _ in EDGES:
        if side not in regions:
            raise Missing(f"{log_path}: no pin region for the {side} edge")
    return regions


def pin_table(def_path, log_path):
    die_x, die_y, pins = read_pins(def_path)
    regions = read_regions(log_path)
    rows = []
    for edge, side, label, _ in EDGES:
        members = {n: p for n, p in pins.items() if edge_of(n) == edge}
        if not members:
            raise Missing(f"{def_path}: no pin on the {edge} edge")
        for name, pin in members.items():
            if pin["touches"] != {edge}:
                raise Missing(f"{def_path}: pin {name} is not on the {edge} edge alone ({sorted(pin['touches'])})")
        layers = sorted({p["layer"] for p in members.values()})
        axis = "y" if edge in ("west", "east") else "x"
        values = [p[axis] for p in members.values()]
        low, high = regions[side]
        rows.append((edge, label, ", ".join(layers),
                     f"{axis} {min(values):.2f} to {max(values):.2f} (region {low:.2f} to {high:.2f})"))
    for name in ("clk_eq", "scan_clk", "rst_n", "scan_mode"):
        if name not in pins:
            raise Missing(f"{def_path}: no pin {name}")
    offset = pins["clk_eq"]["x"] - die_x / 2
    side = "east" if offset >= 0 else "west"
    lines = [f"The die is {die_x:.2f} x {die_y:.2f} um. Pin centres, in um from the die's lower left corner:", ""]
    lines += rst_table(("Edge", "Ports", "Layer", "Pin centres"), rows)
    lines += ["", f"``clk_eq`` is at x {pins['clk_eq']['x']:.2f} on the south edge, {abs(offset):.0f} um {side} of the "
              f"middle of the die, beside ``scan_clk`` ({pins['scan_clk']['x']:.2f}), ``rst_n`` "
              f"({pins['rst_n']['x']:.2f}) and ``scan_mode`` ({pins['scan_mode']['x']:.2f})."]
    return lines


def read_rst_tables(text, path):
    """Every simple table of an RST text as a list of rows of cells, cut at the rule's columns."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            spans = [m.span() for m in re.finditer(r"=+", lines[index])]
            rules = 1
            rows = []
            index += 1
            while index < len(lines) and rules < 3:
                line = lines[index]
                if re.fullmatch(r"=+( +=+)+", line):
                    rules += 1
                elif line.strip():
                    cells = []
                    for number, (start, end) in enumerate(spans):
                        stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                        cells.append(line[start:stop].strip())
                    rows.append(cells)
                index += 1
            if rules != 3:
                raise Missing(f"{path}: a table is not closed")
            tables.append(rows)
        else:
            index += 1
    return tables


def insertion_table(report_dir):
    path = os.path.join(report_dir, "clock_insertion.rst")
    tables = read_rst_tables(read(path), path)
    if len(tables) != 1 or tables[0][0] != ["Layout", "Corner", "Clock", "Sinks", "Least", "Mean", "Most", "Skew"]:
        raise Missing(f"{path}: not the insertion table")
    figures = {}
    for row in tables[0][1:]:
        if row[0] == "routed":
            figures[(row[2], row[1])] = (row[4], row[5], row[6], row[3])
    rows = []
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        for clock in ("clk_eq", "clk_h", "clk_q"):
            if (clock, corner) not in figures:
                raise Missing(f"{path}: no routed {corner} row of {clock}")
            least, mean, most, sinks = figures[(clock, corner)]
            rows.append((clock, name, f"{int(sinks):,}", f"{least}, {mean}, {most} ps"))
    return rst_table(("Clock", "Corner", "Sinks", "Insertion from the ``clk_eq`` pin (minimum, mean, maximum)"), rows)


def root_registers(report_dir):
    """The dividers' and the scan exit register's insertion at each corner, and the scan exit register's name."""
    path = os.path.join(report_dir, "report.txt")
    text = read(path)
    found = {}
    name = None
    for corner in ("slow", "fast"):
        dividers = re.search(rf"^routed {corner}  dividers +(\d+) registers on the clk_eq input buffer at +([\d.]+) \.\. +([\d.]+) ps", text, re.M)
        falling = re.search(rf"^routed {corner}  clk_eq falling edge: (\S+)/CLK insertion +([\d.]+) ps", text, re.M)
        if not (dividers and falling):
            raise Missing(f"{path}: no routed {corner} line of the dividers or of the falling edge register")
        found[corner] = (dividers.group(1), dividers.group(3), falling.group(2))
        if name not in (None, falling.group(1)):
            raise Missing(f"{path}: the falling edge register differs between corners")
        name = falling.group(1)
    count = found["slow"][0]
    count = WORDS.get(int(count), count)
    line = (f"The {count} divider registers are clocked from the ``clk_eq`` input buffer ahead of every tree, at "
            f"{found['slow'][1]} ps (SS) and {found['fast'][1]} ps (FF) from the pin (latest of the {count}). The scan "
            f"exit register (``{clean(name)}``) is clocked on the falling edge, through an inverter on the same net, at "
            f"{found['slow'][2]} ps (SS) and {found['fast'][2]} ps (FF) from the pin's falling edge.")
    return [line], name


WORDS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}


def chains(path):
    """One sentence of the chains' lengths from the stitch list: chain number, clock and length on each line."""
    found = []
    for line in read(path).splitlines():
        words = line.split()
        if len(words) < 4 or words[0] != "chain":
            raise Missing(f"{path}: cannot read {line[:60]!r}")
        found.append((int(words[1]), words[2], int(words[3])))
    if not found or [c[0] for c in found] != list(range(len(found))):
        raise Missing(f"{path}: chains are not numbered from 0")
    parts = [f"chain {n} ({clock}) {length:,}" for n, clock, length in found]
    return [f"The {WORDS.get(len(found), len(found))} scan chains, stitched by location, hold "
            + ", ".join(parts[:-1]) + f" and {parts[-1]} flops (make scan-sim shifts through them)."]


def clean(register, exit_register=None):
    """An instance name without the synthesis suffix; a macro as its instance, marked SRAM."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", register.split("/")[0])
    if exit_register and register.split("/")[0] == exit_register:
        return "scan exit register"
    if name.endswith(".u_macro"):
        return f"``{name[:-len('.u_macro')]}`` SRAM"
    return name


def literal(register, exit_register):
    name = clean(register, exit_register)
    return name if name.endswith(" SRAM") or name == "scan exit register" else f"``{name}``"


def crossing_tables(reports_dir, exit_register):
    path = os.path.join(reports_dir, "crossings.rst")
    text = read(path)
    tables = read_rst_tables(text, path)
    if len(tables) != 2:
        raise Missing(f"{path}: {len(tables)} tables, expected 2")
    summary, worst = tables
    if summary[0] != ["Crossing", "Endpoints", "SS setup", "SS hold", "FF setup", "FF hold"] or len(summary) != 5:
        raise Missing(f"{path}: not the crossing summary")
    if worst[0] != ["Crossing", "Corner", "Check", "Slack ps", "Start register", "End register"] or len(worst) != 17:
        raise Missing(f"{path}: not the worst path table")
    parasitics = re.search(r"with parasitics SS: (\S+), FF: (\S+)\.", text)
    if not parasitics:
        raise Missing(f"{path}: no parasitics named")
    for spef in parasitics.groups():
        if not spef.endswith("/signoff/parasitics/" + os.path.basename(spef)):
            raise Missing(f"{path}: parasitics {spef} are not the sign-off command's")
    rows = [(r[0], f"{int(r[1]):,}", *r[2:]) for r in summary[1:]]
    for row in rows:
        for cell in row[2:]:
            float(cell)
    lines = rst_table(summary[0], rows)
    lines += ["", "The worst path of each figure runs between these registers (slack in ps):", ""]
    rows = [(r[0], r[1], r[2], r[3], literal(r[4], exit_register), literal(r[5], exit_register)) for r in worst[1:]]
    lines += rst_table(("Crossing", "Corner", "Check", "Slack", "Start register", "End register"), rows)
    return lines


def scan_en(reports_dir):
    figures = {}
    for corner in ("SS", "FF"):
        path = os.path.join(reports_dir, f"scan_en_{corner}.txt")
        text = read(path)
        arrival = re.search(r"^Worst arrival  ([\d.]+) ps \((\w+)\) at (\S+) \((\S+)\)", text, re.M)
        period = re.search(r"^scan_clk +period ([\d.]+) ps", text, re.M)
        pins = re.search(r"^All +(\d+) ", text, re.M)
        if not (arrival and period and pins):
            raise Missing(f"{path}: no worst arrival, period or pin count")
        figures[corner] = (float(arrival.group(1)), arrival.group(3), int(pins.group(1)), float(period.group(1)))
    ss, ff = figures["SS"], figures["FF"]
    pin = re.sub(r"\$_[A-Z0-9_]+_/", "/", ss[1])
    return [f"``scan_en`` reaches the last of its {ss[2]:,} scan flop and clock gate enables {ss[0]:,.0f} ps after it "
            f"changes at SS ({ff[0]:,.0f} ps at FF), at ``{pin}``, against the {ss[3]:,.0f} ps scan_clk period "
            f"(make scan-en-report)."]


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder of the routed layout")
    parser.add_argument("--floorplan-log", required=True, help="1_floorplan.log of the layout's base")
    parser.add_argument("--chains", required=True, help="3_global_place.chains of the layout's base")
    parser.add_argument("--config", required=True, help="configuration name, such as rre-scan-exit")
    parser.add_argument("--run", required=True, help="run name of the runs record")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        build = args.build
        pins = pin_table(os.path.join(build, "8_final.def"), args.floorplan_log)
        roots, exit_register = root_registers(os.path.join(build, "clock_report"))
        insertion = insertion_table(os.path.join(build, "clock_report"))
        crossings = crossing_tables(os.path.join(build, "reports"), exit_register)
        scan = scan_en(os.path.join(build, "reports")) + [""] + chains(args.chains)
    except (Missing, ValueError, IndexError) as error:
        print(f"integration-tables: FAIL {args.config}: {error}", file=sys.stderr)
        return 1
    lines = [f".. Generated by scripts/integration_tables.py (make integration-tables) from the routed layout of",
             f"   {args.config}, run {args.run} of commit {args.commit}. Do not edit: make it again.", "",
             f"Figures of ``{args.config}``, routed layout of run {args.run}.", ""]
    lines += pins + [""]
    lines += ["Insertion from the ``clk_eq`` pin to every flop and SRAM clock pin of each tree, late arrivals with the 5% "
              "derate, through the clock gates where a sink has one (make clock_report):", ""]
    lines += insertion + [""] + roots + [""]
    lines += ["Worst slack of each crossing in func mode with propagated clocks, on the parasitics that the sign-off "
              "command extracted, with the 5% derate (make crossing-table):", ""]
    lines += crossings + [""] + scan
    text = "\n".join(wrap(line) for line in lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"integration-tables: {args.config} run {args.run} -> {args.out}")
    return 0


def wrap(line, width=120):
    """Prose lines are wrapped at the document's width; tables and comments stay as they are."""
    if len(line) <= width or line.startswith(("=", "..", "   ")) or "  " in line:
        return line
    words = line.split(" ")
    out, current = [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > width:
            out.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    out.append(current)
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
