#!/usr/bin/env python3
"""Write the port wrapper through which tb/rre_pattern_tb.sv drives a netlist in the order of a pattern file."""

import argparse
import gzip
import hashlib
import pathlib
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.MULTILINE)
BIT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")


def read_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    header = {"constants": [], "chains": {}}
    with opener(path, "rt") as stream:
        for line in stream:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if words[0] in ("chaintest", "pattern"):
                break
            if words[0] in ("inputs", "outputs"):
                count = int(words[1])
                if len(words) != count + 2:
                    sys.exit(f"pattern_dut: {words[0]} gives {count} names but lists {len(words) - 2}")
                header[words[0]] = words[2:]
            elif words[0] == "constant":
                header["constants"].append((words[1], words[2]))
            elif words[0] == "chain":
                header["chains"][int(words[1])] = (int(words[3]), words[5], words[7])
            elif words[0] == "chains":
                header["chain_count"] = int(words[1])
                header["shift"] = int(words[3])
            elif words[0] == "netlist":
                header["netlist"] = (words[1], words[3])
            elif words[0] in ("generator", "configuration"):
                header[words[0]] = words[1:]
            else:
                sys.exit(f"pattern_dut: unknown header line '{line.strip()[:80]}' in {path}")
    for key in ("inputs", "outputs", "chain_count", "netlist"):
        if key not in header:
            sys.exit(f"pattern_dut: no {key} line in {path}")
    if sorted(header["chains"]) != list(range(header["chain_count"])):
        sys.exit(f"pattern_dut: chain lines {sorted(header['chains'])} for {header['chain_count']} chains")
    return header


def read_ports(path):
    text = pathlib.Path(path).read_text()
    module = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
    if not module:
        sys.exit(f"pattern_dut: no module in {path}")
    body = text[module.start():text.index("endmodule", module.start())]
    ports = {}
    for kind, high, low, name in PORT.findall(body):
        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else None
        ports[name] = (kind, bits, int(high) if high else None, int(low) if low else None)
    return module.group(1), ports


def split_bit(name):
    match = BIT.match(name)
    if not match:
        sys.exit(f"pattern_dut: cannot read port bit '{name}'")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", required=True, help="pattern file, plain or gzip")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = read_header(args.patterns)
    top, ports = read_ports(args.netlist)

    # the file must name this netlist
    name, digest = header["netlist"]
    actual = hashlib.sha256(pathlib.Path(args.netlist).read_bytes()).hexdigest()[:16]
    if name != pathlib.Path(args.netlist).name or digest != actual:
        sys.exit(f"pattern_dut: the patterns are for {name} sha256 {digest}, "
                 f"not {pathlib.Path(args.netlist).name} sha256 {actual}")

    # every port bit gets its tb signal
    signals = {}
    def take(bit, signal):
        base, index = split_bit(bit)
        if base not in ports:
            sys.exit(f"pattern_dut: {args.netlist} has no port {base}")
        kind, bits, _, _ = ports[base]
        if (bits is None) != (index is None) or (index is not None and index not in bits):
            sys.exit(f"pattern_dut: {bit} is no bit of port {base}")
        if (base, index) in signals:
            sys.exit(f"pattern_dut: {bit} is named twice")
        signals[(base, index)] = signal

    take(args.scan_clock, "scan_clk")
    take(args.scan_enable, "scan_en")
    for index, (bit, _) in enumerate(header["constants"]):
        take(bit, f"constants[{index}]")
    for chain, (_, scan_in, scan_out) in sorted(header["chains"].items()):
        take(scan_in, f"scan_in[{chain}]")
        take(scan_out, f"scan_out[{chain}]")
    for index, bit in enumerate(header["inputs"]):
        take(bit, f"inputs[{index}]")
    for index, bit in enumerate(header["outputs"]):
        take(bit, f"outputs[{index}]")

    # An input that nothing drives would float, so it fails. An output that the file leaves out stays open.
    lines = []
    unconnected = []
    for base, (kind, bits, high, low) in ports.items():
        indices = [None] if bits is None else list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
        parts = []
        for index in indices:
            signal = signals.get((base, index))
            bit = base if index is None else f"{base}[{index}]"
            if signal is None:
                if kind != "output":
                    sys.exit(f"pattern_dut: input {bit} is neither held, constant, a clock nor a scan input")
                signal = f"open_{len(unconnected)}"
                unconnected.append(bit)
            parts.append(signal)
        connection = parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"
        lines.append(f"    .{base}({connection})")

    chains = header["chain_count"]
    counts = {"CHAINS": chains, "INPUTS": len(header["inputs"]), "OUTPUTS": len(header["outputs"]),
              "CONSTANTS": len(header["constants"])}
    out = [f"// Generated by scripts/pattern_dut.py for {pathlib.Path(args.netlist).name}", ""]
    out += [f"`define RRE_PATTERN_{key} {max(value, 1)}" for key, value in counts.items()]
    out += ["", "module rre_pattern_dut ("]
    out += ["  input  logic scan_clk,", "  input  logic scan_en,",
            "  input  logic [`RRE_PATTERN_CHAINS-1:0] scan_in,",
            "  output wire  [`RRE_PATTERN_CHAINS-1:0] scan_out,",
            "  input  logic [`RRE_PATTERN_INPUTS-1:0] inputs,",
            "  output wire  [`RRE_PATTERN_OUTPUTS-1:0] outputs,",
            "  input  logic [`RRE_PATTERN_CONSTANTS-1:0] constants", ");", ""]
    if unconnected:
        out.append(f"  wire open_{0}" + "".join(f", open_{index}" for index in range(1, len(unconnected))) + ";")
    if not header["outputs"]:
        out.append("  assign outputs = '0;")
    out += [f"  {top} netlist (", ",\n".join(lines), "  );", "", "endmodule", ""]
    pathlib.Path(args.out).write_text("\n".join(out))
    print(f"pattern_dut: {top} with {counts['INPUTS']} held inputs, {counts['OUTPUTS']} strobed outputs, "
          f"{counts['CONSTANTS']} constants and {chains} chains in {args.out}; outputs left open: "
          f"{' '.join(unconnected) if unconnected else 'none'}")


if __name__ == "__main__":
    main()
