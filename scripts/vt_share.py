#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""

import argparse
import collections
import re
import sys

FLAVORS = ("L", "R", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def components(path):
    """Master of every component, and the count that the COMPONENTS header gives."""
    masters = []
    declared = None
    inside = False
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if len(masters) != declared:
        raise ValueError(f"{len(masters)} components read, the header gives {declared}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", metavar="DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="most SLVT cells allowed, percent")
    arguments = parser.parse_args()

    try:
        masters = components(arguments.definition)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read {arguments.definition}: {error}")
        return 1

    flavors = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for master in masters:
        match = CELL.search(master)
        if master.startswith(PHYSICAL):
            physical[master.split("_")[0]] += 1
        elif match is None:
            macros[master] += 1
        else:
            flavors[match.group(1)] += 1

    unknown = sorted(set(flavors) - set(FLAVORS))
    cells = sum(flavors[flavor] for flavor in FLAVORS)
    print(f"{arguments.definition}: {len(masters)} components")
    print("left out: " + ", ".join(f"{count} {name}" for name, count in sorted({**physical, **macros}.items())))
    for flavor in FLAVORS:
        share = 100.0 * flavors[flavor] / cells if cells else 0.0
        print(f"{flavor:3s} {flavors[flavor]:7d}  {share:5.1f}%")
    print(f"standard cells {cells}")

    failures = []
    if unknown:
        failures.append("cells of unknown flavor: " + ", ".join(f"{flavors[flavor]} _{flavor}" for flavor in unknown))
    if cells == 0:
        failures.append("no standard cells")
    else:
        share = 100.0 * flavors["SL"] / cells
        if share > arguments.limit:
            failures.append(f"SLVT share {share:.1f}% is above {arguments.limit:g}%")
    for failure in failures:
        print("FAIL", failure)
    print("vt_share:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
