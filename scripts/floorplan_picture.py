"""Floorplan picture from a domain map: $PYTHON_EXE scripts/floorplan_picture.py MAP PNG [WIDTH]"""

import sys

import klayout.db as db
import klayout.lay as lay

# class: layer, fill, frame, solid
STYLE = {
    "other": (1, 0xB0B0B0, 0xB0B0B0, True),
    "clk_eq": (2, 0x4A78C8, 0x4A78C8, True),
    "clk_h": (3, 0x3CA03C, 0x3CA03C, True),
    "clk_q": (4, 0xE08A1E, 0xE08A1E, True),
    "macro": (5, 0xE8E8E8, 0x404040, True),
    "pin": (6, 0x000000, 0x000000, True),
    "clock_pin": (7, 0xD01010, 0xD01010, True),
    "root": (8, 0xD01010, 0xD01010, True),
    "die": (9, 0x000000, 0x000000, True),
    "legend": (10, 0x000000, 0x000000, True),
    "spare": (11, 0xC000C0, 0xC000C0, True),
    "spare_used": (12, 0x000000, 0x000000, True),
    "gate": (13, 0xFFD000, 0x000000, True),
}
LEGEND = [("clk_eq", "clk_eq logic"), ("clk_h", "clk_h logic"), ("clk_q", "clk_q logic"),
          ("other", "ports, resets"), ("macro", "SRAM"), ("root", "clock root"), ("gate", "clock gate"),
          ("spare", "spare cells")]


def main():
    map_file, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rre")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLE.items()}

    die = None
    counts = {}
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in STYLE:
                raise SystemExit(f"floorplan_picture: unreadable line: {line.strip()}")
            name = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            box = db.DBox(x0, y0, x1, y1)
            if name == "die":
                die = box
                edge = 0.4
                for outline in (db.DBox(x0, y0, x1, y0 + edge), db.DBox(x0, y1 - edge, x1, y1),
                                db.DBox(x0, y0, x0 + edge, y1), db.DBox(x1 - edge, y0, x1, y1)):
                    top.shapes(layers["die"]).insert(outline)
                continue
            if name in ("pin", "clock_pin", "root"):
                box = box.enlarged(1.2, 1.2)
            elif name in ("spare", "spare_used"):
                box = box.enlarged(1.0, 1.0)
            elif name == "gate":
                box = box.enlarged(1.6, 1.6)
            top.shapes(layers[name]).insert(box)
            counts[name] = counts.get(name, 0) + 1
    if die is None or not counts.get("macro"):
        raise SystemExit("floorplan_picture: no die or no macros in the map")

    # legend under the die, in rows of four
    size = die.height() * 0.05
    rows = (len(LEGEND) + 3) // 4
    for index, (name, label) in enumerate(LEGEND):
        x = die.left + (index % 4) * die.width() / 4
        y = die.bottom - 2.0 * size * (1 + index // 4)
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
    # the first layer listed is drawn on top
    for name in ("legend", "gate", "spare_used", "spare", "root", "clock_pin", "pin", "die", "clk_q", "clk_h", "clk_eq", "other", "macro"):
        number, fill, frame, solid = STYLE[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if solid else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die.left - 4, die.bottom - (1.0 + 2.0 * rows) * size, die.right + 4, die.top + 4))
    height = int(width * (die.height() + (1.0 + 2.0 * rows) * size + 8) / (die.width() + 8))
    view.save_image(png, width, height)
    print("floorplan_picture: " + ", ".join(f"{counts[name]} {name}" for name in sorted(counts)))


main()
