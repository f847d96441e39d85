#!/usr/bin/env python3
"""Utilization and cell counts of a final DEF; the floorplan's own figure is held by check_floorplan.tcl."""

import argparse
import collections
import glob
import os
import sys


def read_lefs(paths):
    """Class and size in um of every macro and site."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            macro = site = None
            properties = False
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["PROPERTYDEFINITIONS"] or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = words[0] != "END"
                if len(words) < 2 or properties:
                    continue
                if words[0] == "MACRO" and macro is None:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None}
                elif words[0] == "SITE" and macro is None and site is None:
                    site = words[1]
                elif words[0] == "END" and words[1] in (macro, site):
                    macro = site = None
                elif macro and words[0] == "CLASS":
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
    return masters, sites


def read_def(path):
    """Units, rows and the master of every component."""
    units = None
    rows = []
    masters = []
    declared = None
    inside = False
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY rows STEP dx dy
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    if units is None or not rows or declared is None:
        raise ValueError("no UNITS, ROW or COMPONENTS statement")
    if len(masters) != declared:
        raise ValueError(f"{len(masters)} components read, the header gives {declared}")
    return units, rows, masters


def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", metavar="DEF")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        print(f"FAIL no LEF files in {arguments.lef_dir}")
        return 1
    try:
        masters, sites = read_lefs(lefs)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the LEF files in {arguments.lef_dir}: {error}")
        return 1
    try:
        units, rows, components = read_def(arguments.definition)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read {arguments.definition}: {error}")
        return 1

    # core: the bounding box of the rows
    boxes = []
    for site, x, y, columns, count, step_x, step_y in rows:
        if site not in sites:
            print(f"FAIL no LEF size of site {site}")
            return 1
        width = (columns - 1) * step_x / units + sites[site][0]
        height = (count - 1) * step_y / units + sites[site][1]
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    core_x = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    core_y = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    core = core_x * core_y

    groups = {"BLOCK": "macros", "CORE WELLTAP": "taps", "CORE SPACER": "fill and decap"}
    counts = collections.Counter()
    areas = collections.Counter()
    missing = set()
    for master in components:
        lef = masters.get(master)
        if lef is None or lef["size"] is None or lef["class"] is None:
            missing.add(master)
            continue
        group = groups.get(lef["class"], "standard cells")
        counts[group] += 1
        areas[group] += lef["size"][0] * lef["size"][1]
    if missing:
        print(f"FAIL masters without a LEF size: {', '.join(sorted(missing))}")
        return 1

    print(f"{arguments.definition}: core {core_x:.2f} x {core_y:.2f} um, {core:.1f} um2")
    for group in ("standard cells", "taps", "macros", "fill and decap"):
        print(f"{group:15s} {counts[group]:7d}  {areas[group]:10.1f} um2  {100.0 * areas[group] / core:5.1f}%")
    used = areas["standard cells"] + areas["taps"] + areas["macros"]
    print(f"utilization {100.0 * used / core:.1f}% (standard cells, taps and macros over the core)")
    if counts["standard cells"] == 0:
        print("FAIL no standard cells")
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
