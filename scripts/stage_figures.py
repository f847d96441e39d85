#!/usr/bin/env python3
"""Figures of one build's placement and global route, as the runs record gives them: worst and
total negative setup slack per clock, overflow, wire length, standard cells and their SLVT share.

    python3 scripts/stage_figures.py BUILD [BUILD ...]

Slack is the stage's own last report (estimated wires after placement with ideal clocks, global
route wires and the built tree after global route). Wire length is half-perimeter after placement
and the global router's total after global route. Each figure that cannot be read fails the run.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from vt_share import components  # noqa: E402

CLOCKS = ("clk_eq", "clk_h", "clk_q")
SLACK = re.compile(r"^slack: (\S+)\s+setup worst\s+(\S+) ps\s+total negative\s+(\S+) ps")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "fakeram")


def stage_figures(build, stage):
    log = (build / f"{stage}.log").read_text().splitlines()
    slack = {}
    for line in log:
        match = SLACK.match(line)
        if match:
            slack[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [clock for clock in CLOCKS if clock not in slack]
    if missing:
        raise ValueError(f"{stage}.log has no setup line for {', '.join(missing)}")
    if stage == "4_place":
        lines = [line for line in log if line.startswith("legalized HPWL")]
        if not lines:
            raise ValueError("4_place.log has no legalized HPWL line")
        wire = float(lines[-1].split()[2])
        overflow = "-"
    else:
        lines = [line for line in log if "GRT-0018" in line]
        if not lines:
            raise ValueError(f"{stage}.log has no GRT-0018 wire length line")
        wire = float(re.search(r"Total wirelength: (\d+)", lines[-1]).group(1))
        lines = [line for line in log if "GRT-9038] Overflow:" in line]
        if not lines:
            raise ValueError(f"{stage}.log has no overflow line")
        overflow = re.search(r"Overflow: (\d+) tracks", lines[-1]).group(1)
    masters = components(build / f"{stage}.def")
    cells = [m for m in masters if not any(m.startswith(p) for p in PHYSICAL)]
    slvt = sum(1 for m in cells if m.endswith("_ASAP7_75t_SL"))
    return slack, overflow, wire, len(cells), 100.0 * slvt / len(cells)


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 1
    header = ["build", "stage"] + [f"{c} WNS/TNS ps" for c in CLOCKS] + ["overflow", "wire mm", "cells", "SLVT %"]
    print(" | ".join(header))
    status = 0
    for name in sys.argv[1:]:
        build = Path(name)
        for stage in ("4_place", "6_global_route"):
            try:
                slack, overflow, wire, cells, slvt = stage_figures(build, stage)
            except (OSError, ValueError) as error:
                print(f"FAIL {build} {stage}: {error}")
                status = 1
                continue
            row = [build.name, stage] + [f"{slack[c][0]:+.1f}/{slack[c][1]:.1f}" for c in CLOCKS]
            row += [overflow, f"{wire / 1000:.0f}", str(cells), f"{slvt:.1f}"]
            print(" | ".join(row))
    return status


if __name__ == "__main__":
    sys.exit(main())
