#!/usr/bin/env python3
"""Scan for one unit's synthesized netlist: flops swapped for SDFHx1, chains stitched in netlist order."""

import argparse
import pathlib
import re
import sys

FLOP = re.compile(r"^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$")
OTHER_REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def chain_name(name):
    """A cell's name as the layout's chain lists write it: no escape, brackets escaped."""
    name = name[1:].strip() if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of one unit")
    parser.add_argument("--clocks", required=True, nargs="+",
                        help="the unit's clock ports; the first one clocks every flop in scan, the others are removed")
    parser.add_argument("--chains", type=int, default=2, choices=(1, 2))
    parser.add_argument("--out", required=True, help="scan netlist")
    parser.add_argument("--chain-list", required=True, help="chain file: chain N CLOCK LENGTH cell ..., scan_in side first")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header_end = text.index(";", text.index("module")) + 1
    header, body = text[:header_end], text[header_end:text.rindex("endmodule")]
    clock, merged = args.clocks[0], args.clocks[1:]
    for port in args.clocks:
        if not re.search(rf"^\s*input\s+{port}\s*;", body, re.M):
            sys.exit(f"unit_scan: {args.netlist} has no scalar input {port}")
    for port in ("scan_in", "scan_out"):
        if re.search(rf"\b{port}\b", header):
            sys.exit(f"unit_scan: {args.netlist} already has a port {port}")
    # a unit with clock gates already has scan_en for their test enables
    has_enable = re.search(r"^\s*input\s+scan_en\s*;", body, re.M) is not None
    if re.search(r"\bscan_en\b", header) and not has_enable:
        sys.exit(f"unit_scan: scan_en of {args.netlist} is not a scalar input")

    # clock gates on a clock port, and flops in netlist order
    statements = body.split(";")
    gated = {}
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and GATE.match(match.group(2)):
            pins = dict(PIN.findall(match.group(4)))
            if pins.get("CLK", "").strip() not in args.clocks:
                sys.exit(f"unit_scan: clock gate {match.group(3).strip()} is not on a clock port")
            gated[pins["GCLK"].strip()] = pins["CLK"].strip()
    flops = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(2) in ("input", "output", "inout", "wire", "assign"):
            continue
        cell = match.group(2)
        if FLOP.match(cell):
            pins = dict(PIN.findall(match.group(4)))
            if set(pins) != {"QN", "CLK", "D"}:
                sys.exit(f"unit_scan: {match.group(3).strip()} has pins {sorted(pins)}")
            if pins["CLK"].strip() not in args.clocks and pins["CLK"].strip() not in gated:
                sys.exit(f"unit_scan: {match.group(3).strip()} is clocked by {pins['CLK'].strip()}, "
                         "neither a clock port nor a clock gate")
            if not pins["QN"].strip():
                sys.exit(f"unit_scan: {match.group(3).strip()} has an open QN")
            flops.append((index, match.group(1), match.group(3).strip(), match.group(2), pins))
        elif OTHER_REGISTER.match(cell):
            sys.exit(f"unit_scan: no scan cell for {cell} {match.group(3).strip()}")
    if len(flops) < args.chains:
        sys.exit(f"unit_scan: {len(flops)} flops in {args.netlist}")

    # chains of equal length, split in netlist order
    size = -(-len(flops) // args.chains)
    chains = [flops[start:start + size] for start in range(0, len(flops), size)]
    scan_in = [f"scan_in[{k}]" for k in range(args.chains)]
    scan_out = [f"scan_out[{k}]" for k in range(args.chains)]

    # swapped flops: SI from the cell before, SE from the port
    for k, chain in enumerate(chains):
        previous = scan_in[k]
        for index, indent, name, cell, pins in chain:
            flavor = FLOP.match(cell).group(1)
            flop_clock = pins["CLK"].strip() if pins["CLK"].strip() in gated else clock
            statements[index] = (f"{indent}SDFHx1_ASAP7_75t_{flavor} {name} (\n    .QN({pins['QN'].strip()}),\n"
                                 f"    .CLK({flop_clock}),\n    .D({pins['D'].strip()}),\n    .SE(scan_en),\n"
                                 f"    .SI({previous})\n  )")
            previous = pins["QN"].strip()
        statements[-1] += (f"\n  BUFx2_ASAP7_75t_R scan_out_buffer_{k} (\n    .A({previous}),\n    .Y({scan_out[k]})\n  );")

    # the other clock ports go, and whatever they clocked takes the first one
    body = ";".join(statements)
    for port in merged:
        body = re.sub(rf"^[ \t]*input\s+{port}\s*;[ \t]*\n?", "", body, flags=re.M)
        body = re.sub(rf"\(\s*{port}\s*\)", f"({clock})", body)
        if re.search(rf"\b{port}\b", body):
            sys.exit(f"unit_scan: {port} is still used in the body")
        header = re.sub(rf",\s*{port}\b|\b{port}\s*,", "", header, count=1)
    width = f"[{args.chains - 1}:0] "
    added = "scan_in, scan_out" if has_enable else "scan_en, scan_in, scan_out"
    header = header.replace(")", f", {added})", 1)
    declarations = ("" if has_enable else "\n  input scan_en;") + f"\n  input {width}scan_in;\n  output {width}scan_out;"

    # a register that the reader did not take would stay out of the chains
    left = re.findall(r"^\s*((?:DFF|DHL|DLL|ASYNC_DFF)\w*)\s", body, re.M)
    if left:
        sys.exit(f"unit_scan: {len(left)} registers not swapped, such as {left[0]}")

    out = pathlib.Path(args.out)
    out.write_text(f"// Generated by scripts/unit_scan.py from {pathlib.Path(args.netlist).name}\n"
                   f"{header.strip()}{declarations}\n{body.lstrip(chr(10))}endmodule\n")
    lines = []
    for k, chain in enumerate(chains):
        lines.append(f"chain {k} {clock} {len(chain)} " + " ".join(chain_name(name) for _, _, name, _, _ in chain))
    pathlib.Path(args.chain_list).write_text("\n".join(lines) + "\n")
    print(f"unit_scan: {len(flops)} flops swapped for SDFHx1 in {len(chains)} chains "
          f"({', '.join(str(len(chain)) for chain in chains)}), clocks {' '.join(merged) or 'none'} joined to {clock}, "
          f"{len(gated)} clock gates kept, in {out}")


if __name__ == "__main__":
    main()
