#!/usr/bin/env python3
"""A revision's frozen.except against the list that its ECO stage wrote.

    python3 scripts/frozen_except.py CONFIG.toml ECO_LIST.toml          check: exit 1 if they differ
    python3 scripts/frozen_except.py CONFIG.toml ECO_LIST.toml --write  put the ECO's list into CONFIG

The configuration keeps the list, so that it can be read without a layout (CI's lock and design
checks). The ECO stage derives the list from what it swept and added, so the two must agree.
"""

import re
import sys
import tomllib


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--write"):
        sys.exit(__doc__)
    config_path, list_path = sys.argv[1], sys.argv[2]
    eco = tomllib.load(open(list_path, "rb")).get("frozen", {}).get("except")
    if not eco:
        sys.exit(f"frozen_except: {list_path} gives no frozen.except")
    text = open(config_path).read()
    config = tomllib.loads(text).get("frozen", {})
    if "except" not in config and len(sys.argv) == 3:
        sys.exit(f"frozen_except: {config_path} has no frozen.except")
    if len(sys.argv) == 4:
        line = "except = [" + ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in eco) + "]"
        if "except" in config:
            text = re.sub(r"(?m)^except = \[.*\]$", lambda match: line, text, count=1)
        else:
            text = re.sub(r"(?m)^(keep = \[.*\])$", lambda match: match.group(1) + "\n" + line, text, count=1)
        open(config_path, "w").write(text)
        print(f"frozen_except: {len(eco)} names written into {config_path}")
        return 0
    if sorted(config["except"]) != sorted(eco):
        missing = sorted(set(eco) - set(config["except"]))
        extra = sorted(set(config["except"]) - set(eco))
        sys.exit(f"frozen_except: {config_path} differs from {list_path}: {len(missing)} names missing "
                 f"{missing[:5]}, {len(extra)} not from the ECO {extra[:5]}")
    print(f"frozen_except: {config_path} lists the {len(eco)} names of {list_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
