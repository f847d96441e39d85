#!/usr/bin/env python3
"""Stand-in for the sign-off power and drop checks (signoff/pending).

The locked limits give the power of every SRAM of every configuration of rre, the 256x256 of the
compact derivative and the 256x128 of the memory derivative alike, and the sign-off command refuses
an entry whose macro the layout does not hold. This writes the configuration again with a copy of
the locked limits that keeps only the entries of the layout's own macros, runs the command's power
and ir checks on it, and holds the figures to the configuration's power goal. It is no sign-off:
the copy is not the locked file.

    python3 scripts/power_standin.py --config signoff/rre-m128.toml --macros "A B C" --out DIR
"""

import argparse
import json
import os
import re
import subprocess
import sys

LIMITS = "signoff/rre.limits.toml"


def fail(message):
    print(f"FAIL power-standin: {message}")
    sys.exit(1)


def limits_without(text, macros):
    """The limits with the [power.macro_mw] entries of other macros, and their comments, taken out."""
    lines = text.splitlines()
    out = []
    section = None
    dropped = []
    for index, line in enumerate(lines):
        header = re.match(r"^\[([^\]]+)\]\s*$", line)
        if header or line.startswith("[["):
            section = header.group(1) if header else None
        entry = re.match(r"^(\w+)\s*=", line)
        if section == "power.macro_mw" and entry and entry.group(1) not in macros:
            dropped.append(entry.group(1))
            while out and out[-1].startswith("#"):
                out.pop()
            continue
        out.append(line)
    return "\n".join(out) + "\n", dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", default="4")
    arguments = parser.parse_args()
    macros = arguments.macros.split()
    os.makedirs(arguments.out, exist_ok=True)

    limits, dropped = limits_without(open(LIMITS).read(), macros)
    if not dropped:
        fail(f"the locked limits name no macro outside {macros}; run the sign-off command itself")
    limits_path = os.path.join(arguments.out, "rre.limits.toml")
    open(limits_path, "w").write(limits)

    config = open(arguments.config).read()
    if f'"{LIMITS}"' not in config:
        fail(f"{arguments.config} does not include {LIMITS}")
    config_path = os.path.join(arguments.out, os.path.basename(arguments.config))
    open(config_path, "w").write(config.replace(f'"{LIMITS}"', f'"{limits_path}"'))
    goals = re.findall(r'\[\[goal\]\]\s*figure = "power_mw"\s*max = ([\d.]+)', config)

    run = os.path.join(arguments.out, "signoff")
    result = subprocess.run(["signoff", "run", config_path, "--only", "power,ir", "--out", run, "-j", arguments.jobs],
                            capture_output=True, text=True)
    open(os.path.join(arguments.out, "signoff.log"), "w").write(result.stdout + result.stderr)
    try:
        report = json.load(open(os.path.join(run, "report.json")))
    except (OSError, ValueError) as error:
        fail(f"no report from the sign-off command ({error}), see {arguments.out}/signoff.log")

    failures = []
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            failures.append(f"{check} is {status}")
    figures = report.get("figures", {})
    power = figures.get("power_mw")
    if power is None:
        failures.append("no power_mw figure")
    for bound in goals:
        if power is not None and power > float(bound):
            failures.append(f"power {power:.2f} mW over the goal of {bound}")
    print(f"power-standin: limits without {', '.join(dropped)}; power_mw {power}, "
          f"ir_drop_pct {figures.get('ir_drop_pct')}, goals {goals or 'none'}")
    for failure in failures:
        print(f"FAIL power-standin: {failure}")
    if failures:
        return 1
    print("PASS power-standin (not a sign-off)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
