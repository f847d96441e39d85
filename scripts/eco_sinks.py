#!/usr/bin/env python3
"""Insertion of an ECO's new clock sinks and the skew of its new crossing, from the clock report's
per-sink tables of the routed layout.

    python3 scripts/eco_sinks.py CLOCK_REPORT_FOLDER CONES.json LAUNCH_REGISTER CAPTURE_REGISTER

The new sinks are the new registers of CONES.json. Each is given against its clock's range and mean
over every sink, and the crossing as launch less capture for each bit pair of the two registers.
"""

import csv
import json
import os
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder, cones, launch, capture = sys.argv[1:]
    new = json.load(open(cones))["registers"]["new"]
    if not new:
        sys.exit("eco_sinks: no new registers")
    status = 0
    for corner in ("slow", "fast"):
        path = os.path.join(folder, f"routed_{corner}_sinks.csv")
        if not os.path.exists(path):
            sys.exit(f"eco_sinks: no {path}")
        rows = list(csv.DictReader(open(path)))
        arrival = {row["pin"].rsplit("/", 1)[0]: (row["clock"], float(row["insertion_ps"])) for row in rows}
        by_clock = {}
        for clock, value in arrival.values():
            by_clock.setdefault(clock, []).append(value)
        missing = [name for name in new if name not in arrival]
        if missing:
            print(f"eco_sinks: {len(missing)} new registers have no routed arrival at {corner}, first {missing[0]}")
            status = 1
            continue
        for clock in sorted({arrival[name][0] for name in new}):
            values = [arrival[name][1] for name in new if arrival[name][0] == clock]
            every = by_clock[clock]
            mean = sum(every) / len(every)
            print(f"{corner} {clock}: {len(values)} new sinks at {min(values):.1f} .. {max(values):.1f} ps, "
                  f"the clock's {len(every)} sinks at {min(every):.1f} .. {max(every):.1f} ps (mean {mean:.1f}), "
                  f"skew {max(every) - min(every):.1f} ps")
        pairs = []
        for name in new:
            match = re.match(rf"{re.escape(launch)}\[(\d+)\]", name)
            if not match:
                continue
            bit = match.group(1)
            partner = [other for other in new if re.match(rf"{re.escape(capture)}\[{bit}\]", other)]
            if partner:
                pairs.append(arrival[name][1] - arrival[partner[0]][1])
        if not pairs:
            print(f"eco_sinks: no {launch} to {capture} bit pairs among the new registers")
            status = 1
            continue
        print(f"{corner} crossing {launch} to {capture}: {len(pairs)} bit pairs, launch less capture "
              f"{min(pairs):.1f} .. {max(pairs):.1f} ps (aim 70, limit 80)")
    return status


if __name__ == "__main__":
    sys.exit(main())
