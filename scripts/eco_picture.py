"""Picture of a functional ECO: the routed layout's cells, with the cells that the ECO added in red and
the places of the cells that it removed in blue. Fill is left out.

    $PYTHON_EXE scripts/eco_picture.py --base BASE.def --eco ECO.def --out PNG [--width 1000]
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "cell": (1, 0xC8C8C8),
    "macro": (2, 0x909090),
    "die": (3, 0x000000),
    "removed": (4, 0x2050E0),
    "added": (5, 0xE01010),
    "legend": (6, 0x000000),
}


def read_sizes():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit(f"eco_picture: no LEF sizes under {platform}/lef")
    return sizes


def read_def(path):
    units = None
    die = None
    cells = {}
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                cells[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)), match.group(5))
    if units is None or die is None or not cells:
        sys.exit(f"eco_picture: {path} has no units, die or placed components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_sizes()
    units, die, base = read_def(args.base)
    eco_units, _, eco = read_def(args.eco)
    if eco_units != units:
        sys.exit("eco_picture: the two DEFs have different units")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rre")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLE.items()}

    def box(master, x, y, orient, grow=0.0):
        width, height = sizes.get(master, (0.054, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x / units - grow, y / units - grow, x / units + width + grow, y / units + height + grow)

    counts = {"added": 0, "removed": 0}
    for name, (master, x, y, orient) in eco.items():
        if master.startswith("FILLER") or master.startswith("TAPCELL"):
            continue
        if master.startswith("fakeram"):
            top.shapes(layers["macro"]).insert(box(master, x, y, orient))
        elif name in base:
            top.shapes(layers["cell"]).insert(box(master, x, y, orient))
    for name, (master, x, y, orient) in eco.items():
        if name not in base and not master.startswith("FILLER"):
            top.shapes(layers["added"]).insert(box(master, x, y, orient, 0.6))
            counts["added"] += 1
    for name, (master, x, y, orient) in base.items():
        if name not in eco and not master.startswith("FILLER"):
            top.shapes(layers["removed"]).insert(box(master, x, y, orient, 0.6))
            counts["removed"] += 1

    x0, y0, x1, y1 = (value / units for value in die)
    edge = 0.4
    for outline in (db.DBox(x0, y0, x1, y0 + edge), db.DBox(x0, y1 - edge, x1, y1),
                    db.DBox(x0, y0, x0 + edge, y1), db.DBox(x1 - edge, y0, x1, y1)):
        top.shapes(layers["die"]).insert(outline)
    size = (y1 - y0) * 0.05
    for index, (name, label) in enumerate([("added", f"added by the ECO ({counts['added']})"),
                                           ("removed", f"removed by the ECO ({counts['removed']})")]):
        x = x0 + index * (x1 - x0) / 2
        y = y0 - 2.0 * size
        top.shapes(layers[name]).insert(db.DBox(x, y, x + size, y + size))
        text = db.DText(label, db.DTrans(db.DVector(x + 1.4 * size, y + 0.2 * size)))
        text.size = size * 0.6
        top.shapes(layers["legend"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(size * 0.6))
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in ("legend", "added", "removed", "die", "macro", "cell"):
        number, color = STYLE[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 4, y0 - 3.0 * size, x1 + 4, y1 + 4))
    height = int(args.width * ((y1 - y0) + 3.0 * size + 8) / ((x1 - x0) + 8))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {counts['added']} cells added, {counts['removed']} removed")


main()
