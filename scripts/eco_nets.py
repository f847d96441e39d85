#!/usr/bin/env python3
"""Nets and layers that an ECO changed, from the routing of two DEFs.

    python3 scripts/eco_nets.py BASE.def ECO.def [--listed NETS_FILE]

A net is rerouted when its wiring differs, new when only the ECO has it and removed when only the base
does. --listed names the nets that the ECO stage took the wires off; the others that differ were moved
by the router. The wire length of the changed nets is summed by layer before and after.
"""

import argparse
import re
import sys

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    nets = {}
    units = None
    inside = False
    current = None
    lines = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            lines = []
        if current is not None:
            lines.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(lines)
                routing = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
                nets[current] = routing
                current = None
    if units is None or not nets:
        sys.exit(f"eco_nets: {path} has no units or no nets")
    return units, nets


def lengths(routing, units):
    """Wire length by layer: each ROUTED/NEW statement is a path of points on one layer."""
    result = {}
    for statement in re.split(r"\b(?=ROUTED|NEW)\b", routing):
        match = LAYER.match(statement.strip())
        if not match:
            continue
        layer = match.group(1)
        points = POINT.findall(statement)
        last = None
        total = 0
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            nx = last[0] if x == "*" else int(x)
            ny = last[1] if y == "*" else int(y)
            total += abs(nx - last[0]) + abs(ny - last[1])
            last = (nx, ny)
        result[layer] = result.get(layer, 0) + total / units
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--listed")
    args = parser.parse_args()
    units, base = read_nets(args.base)
    eco_units, eco = read_nets(args.eco)
    if units != eco_units:
        sys.exit("eco_nets: the DEFs have different units")
    listed = set()
    if args.listed:
        listed = {line.strip() for line in open(args.listed) if line.strip()}
        if not listed:
            sys.exit(f"eco_nets: {args.listed} lists no net")

    new = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    rerouted = sorted(name for name in eco if name in base and eco[name] != base[name])
    moved = [name for name in rerouted if name not in listed] if listed else []
    before, after = {}, {}
    for name in rerouted + removed:
        for layer, length in lengths(base[name], units).items():
            before[layer] = before.get(layer, 0) + length
    for name in rerouted + new:
        for layer, length in lengths(eco[name], units).items():
            after[layer] = after.get(layer, 0) + length

    print(f"nets: {len(rerouted)} rerouted, {len(new)} new, {len(removed)} removed")
    if listed:
        print(f"rerouted or new and listed by the ECO stage: {len([n for n in rerouted + new if n in listed])}; "
              f"moved by the router beside them: {len(moved)}")
    print(f"{'layer':<6} {'before um':>10} {'after um':>10}")
    for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
        print(f"{layer:<6} {before.get(layer, 0):10.1f} {after.get(layer, 0):10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
