"""Put the routed wiring of the changed nets into a copy of the patched DEF.

Usage: def_splice.py PATCHED_DEF ROUTED_DEF NETS OUT_DEF

Every other line of the patched DEF is copied unchanged.
"""

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_entries(path, names):
    """Line span and text of each named net in the NETS section."""
    entries = {}
    with open(path) as source:
        lines = source.readlines()
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and line.startswith("    - "):
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = unescape(line.split()[1])
            if name in names:
                if name in entries:
                    sys.exit(f"def_splice: net {name} stands twice in {path}")
                entries[name] = (start, index + 1, lines[start:index + 1])
        index += 1
    return lines, entries


def connections(entry):
    """The net's pins, from the text ahead of its first option."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def vias(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.startswith("    - "):
            names.add(line.split()[1])
    return names


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    with open(nets_path) as source:
        names = {unescape(line.strip()) for line in source if line.strip()}
    if not names:
        sys.exit(f"def_splice: {nets_path} lists no net")

    patched, patched_entries = net_entries(patched_path, names)
    routed, routed_entries = net_entries(routed_path, names)
    for label, entries, path in (("patched", patched_entries, patched_path), ("routed", routed_entries, routed_path)):
        missing = sorted(names - entries.keys())
        if missing:
            sys.exit(f"def_splice: the {label} DEF {path} lacks the nets {' '.join(missing)}")

    # Vias that the patched DEF defines are the only ones that the spliced wiring may name beyond the
    # technology's own.
    defined = vias(patched)
    generated = vias(routed) - defined
    for name in sorted(names):
        start, end, entry = routed_entries[name]
        if connections(entry) != connections(patched_entries[name][2]):
            sys.exit(f"def_splice: net {name} has other pins in {routed_path} than in {patched_path}")
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"def_splice: net {name} has no wiring in {routed_path}")
        used = {word for line in entry for word in line.split()} & generated
        if used:
            sys.exit(f"def_splice: net {name} uses vias {' '.join(sorted(used))} that {patched_path} does not define")

    spans = sorted((patched_entries[name][0], patched_entries[name][1], name) for name in names)
    with open(out_path, "w") as out:
        position = 0
        for start, end, name in spans:
            out.writelines(patched[position:start])
            out.writelines(routed_entries[name][2])
            position = end
        out.writelines(patched[position:])
    print(f"def_splice: {len(names)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
