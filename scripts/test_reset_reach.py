#!/usr/bin/env python3
"""Known answers of scripts/reset_reach.py on the netlists of tests/cases/reset_reach (exit status and paths)."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "reset_reach")
CHECK = os.path.join(ROOT, "scripts", "reset_reach.py")

EXPECTED = {
    "bad": (1, {
        "rst_n -> sram/we_in (SRAM input)",
        "sync_reg -> sram/ce_in (SRAM input)",
        "sync_reg -> gate/ENA (clock gate enable)",
        "sync_reg -> div_reg/D (input of a clock-making register)",
        "sync_reg -> stop_reg/CLK (clock pin)",
    }),
    "good": (0, set()),
    "no_port": (2, None),
}


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (status, paths) in EXPECTED.items():
            report = os.path.join(folder, f"{name}.txt")
            run = subprocess.run([sys.executable, CHECK, os.path.join(CASES, f"{name}.v"), report],
                                 capture_output=True, text=True)
            found = None
            if os.path.exists(report):
                found = {line.strip().split(", ")[0] for line in open(report) if " -> " in line}
            ok = run.returncode == status and (paths is None or found == paths)
            print(f"{'pass' if ok else 'FAIL'} {name}: exit {run.returncode} (expected {status})"
                  + ("" if paths is None else f", {len(found or ())} paths (expected {len(paths)})"))
            if not ok:
                failures += 1
                print(run.stdout + run.stderr)
                if found is not None and paths is not None:
                    print("  missing:", sorted(paths - found))
                    print("  extra:", sorted(found - paths))
    print(f"test_reset_reach: {len(EXPECTED) - failures} of {len(EXPECTED)} cases pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
