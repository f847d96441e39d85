# Hand-off LEF and GDS read back in KLayout: outline against the routed DEF's die, and every
# signal pin on the edge that the integration notes give for its port.
# klayout -zz -r scripts/handoff_layout.py -rd lef=FILE -rd gds=FILE -rd design=DEF -rd edges=RST -rd lyt=FILE

import re
import sys

import pya

TOLERANCE = 0.001
SUPPLIES = ("VDD", "VSS")
failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


# die of the routed DEF
die = None
units = None
with open(design) as source:
    for line in source:
        found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            die = [int(value) / units for value in found.groups()]
            break
        if line.startswith("COMPONENTS"):
            break
if die is None or units is None:
    print("FAIL no UNITS and DIEAREA in the DEF header")
    sys.exit(1)
print("def: die %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]))

# Expected edge of each port, from the port table of the integration notes. A name like
# smp_data[47:0] stands for its 48 bits.
expected = {}
with open(edges) as source:
    lines = source.read().splitlines()
for index, line in enumerate(lines):
    if not line.startswith("Ports ") or "Edge" not in line or index == 0:
        continue
    rule = lines[index - 1]
    columns = [match.span() for match in re.finditer(r"=+", rule)]
    for row in lines[index + 2:]:
        if re.fullmatch(r"[= ]+", row):
            break
        names, edge = (row[start:end].strip() for start, end in columns[:2])
        for name in re.findall(r"``([^`]+)``", names):
            found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            bits = [f"{found.group(1)}[{bit}]" for bit in range(int(found.group(3)), int(found.group(2)) + 1)] if found else [name]
            for bit in bits:
                expected[bit] = edge
    break
if not expected:
    print("FAIL no port table with an Edge column in", edges)
    sys.exit(1)
print("ports: %d bits with an edge in %s" % (len(expected), edges))


def touching(box):
    sides = []
    if abs(box.left - die[0]) <= TOLERANCE:
        sides.append("west")
    if abs(box.right - die[2]) <= TOLERANCE:
        sides.append("east")
    if abs(box.bottom - die[1]) <= TOLERANCE:
        sides.append("south")
    if abs(box.top - die[3]) <= TOLERANCE:
        sides.append("north")
    return sides


def check_pins(view, cell, label_layers, pin_layers):
    """Each label names a pin; the pin shape under it must touch the die edge named for its port."""
    placed = {}
    for layer, label_index in label_layers.items():
        pin_index = pin_layers.get(layer)
        for shape in cell.shapes(label_index).each():
            if not shape.is_text():
                continue
            name = shape.text.string
            point = pya.DPoint(shape.dtext.x, shape.dtext.y)
            boxes = []
            if pin_index is not None:
                search = pya.DBox(point, point)
                for pin in cell.shapes(pin_index).each_overlapping(search):
                    boxes.append(pin.dbbox())
            placed.setdefault(name, []).append((layer, point, boxes))
    for supply in SUPPLIES:
        if supply not in placed:
            fail(f"{view}: no {supply} pin")
    wrong = []
    for name, edge in sorted(expected.items()):
        if name not in placed:
            fail(f"{view}: no pin {name}")
            continue
        for layer, point, boxes in placed[name]:
            sides = sorted({side for box in boxes for side in touching(box)})
            if not boxes:
                wrong.append(f"{name} has a label on {layer} but no pin shape under it")
            elif edge not in sides:
                wrong.append(f"{name} on {layer} at ({point.x:.3f}, {point.y:.3f}) touches {'/'.join(sides) or 'no edge'}, not {edge}")
    for message in wrong:
        fail(f"{view}: {message}")
    extra = sorted(set(placed) - set(expected) - set(SUPPLIES))
    if extra:
        fail(f"{view}: {len(extra)} pins that the notes do not name, first {extra[0]}")
    counts = {}
    for edge in expected.values():
        counts[edge] = counts.get(edge, 0) + 1
    if not wrong and all(name in placed for name in expected):
        print(f"{view}: {len(expected)} signal pins on their edges ("
              + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())) + ")")


def check_outline(view, box):
    size = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > TOLERANCE for a, b in zip(size, die)):
        fail(f"{view}: outline ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) is not the die "
             f"({die[0]:.3f}, {die[1]:.3f}) ({die[2]:.3f}, {die[3]:.3f})")
    else:
        print(f"{view}: outline {box.width():.3f} x {box.height():.3f} um equals the die")


# LEF: KLayout names the layers LAYER.PIN, LAYER.LABEL and LAYER.OBS, and draws the SIZE as OUTLINE
layout = pya.Layout()
options = pya.LoadLayoutOptions()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = True
options.lefdef_config.produce_pins = True
options.lefdef_config.produce_obstructions = True
layout.read(lef, options)
cells = [cell for cell in layout.each_cell() if cell.name == "rre"]
if len(cells) != 1:
    fail(f"lef: {len(cells)} macros named rre")
else:
    cell = cells[0]
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    if "OUTLINE" not in layers or cell.shapes(layers["OUTLINE"]).is_empty():
        fail("lef: no SIZE outline")
    else:
        check_outline("lef", cell.dbbox_per_layer(layers["OUTLINE"]))
    labels = {name[:-6]: index for name, index in layers.items() if name.endswith(".LABEL")}
    pins = {name[:-4]: index for name, index in layers.items() if name.endswith(".PIN")}
    check_pins("lef", cell, labels, pins)
    blocked = sorted(name[:-4] for name, index in layers.items() if name.endswith(".OBS") and not cell.shapes(index).is_empty())
    print(f"lef: obstructions on {', '.join(blocked) if blocked else 'no layer'}")
    if not blocked:
        fail("lef: no obstructions")

# pin uses in the LEF text: the clock pins as clocks, the supplies as power and ground, the rest as signals
CLOCKS = ("clk_eq", "scan_clk")
uses = {}
with open(lef) as source:
    pin = None
    for line in source:
        found = re.match(r"\s*PIN\s+(\S+)", line)
        if found:
            pin = found.group(1).replace("\\", "")
            continue
        found = re.match(r"\s*USE\s+(\w+)\s*;", line)
        if found and pin is not None:
            uses[pin] = found.group(1)
            pin = None
if not uses:
    fail("lef: no pin with a USE")
for name in list(expected) + list(SUPPLIES):
    want = "CLOCK" if name in CLOCKS else "POWER" if name == "VDD" else "GROUND" if name == "VSS" else "SIGNAL"
    if name not in uses:
        fail(f"lef: pin {name} has no USE")
    elif uses[name] != want:
        fail(f"lef: pin {name} is USE {uses[name]}, not {want}")
if uses:
    print("lef: USE " + ", ".join(f"{use} {sum(1 for value in uses.values() if value == use)}" for use in sorted(set(uses.values()))))

# GDS: layer names from the platform's layer map, the die on its DIEAREA layer
names = {}
with open(lyt) as source:
    found = re.search(r"layer_map\(('[^)]+')\)", source.read())
if not found:
    fail(f"no layer map in {lyt}")
else:
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = (int(part) for part in number.split("/"))
        names[(layer, datatype)] = name
layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()
if len(top) != 1 or top[0].name != "rre":
    fail(f"gds: top cells {[cell.name for cell in top]}, not rre alone")
else:
    cell = top[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in names:
            layers[names[(info.layer, info.datatype)]] = index
    if "DIEAREA" not in layers:
        fail("gds: no DIEAREA shape")
    else:
        check_outline("gds", cell.dbbox_per_layer(layers["DIEAREA"]))
    box = cell.dbbox()
    if box.left < die[0] - TOLERANCE or box.bottom < die[1] - TOLERANCE or box.right > die[2] + TOLERANCE or box.top > die[3] + TOLERANCE:
        fail(f"gds: drawn shapes reach out of the die to {box}")
    labels = {name[:-6]: index for name, index in layers.items() if name.endswith(".LABEL")}
    pins = {name[:-4]: index for name, index in layers.items() if name.endswith(".PIN")}
    check_pins("gds", cell, labels, pins)

print("layout: %s" % ("FAIL, %d problems" % len(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)
