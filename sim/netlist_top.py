#!/usr/bin/env python3
"""Copy a flat netlist of rre with its top module renamed to rre_netlist."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    renamed, count = re.subn(r"^module rre\b", "module rre_netlist", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"netlist_top: {count} modules named rre in {args.netlist}, expected one")

    pathlib.Path(args.out).write_text(renamed)
    print(f"netlist_top: {args.netlist} as rre_netlist in {args.out}")


if __name__ == "__main__":
    main()
