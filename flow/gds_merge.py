# Final DEF to GDS: KLayout reads the DEF through the platform's technology and layer map, and
# each standard cell is filled from the kit's layouts. The SRAMs have no layout in the kit and
# keep their LEF abstract, and the vias are the DEF's own.
# klayout -zz -r flow/gds_merge.py -rd platform=DIR -rd design=FILE -rd macros="NAMES" -rd out=FILE

import glob
import os
import sys

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, since the technology's count from the DEF's folder.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros.split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

library = pya.Layout()
for name in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library.read(name)

filled = 0
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if "_ASAP7_75t_" in cell.name:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    filled += 1

if missing:
    print("gds: no layout for", " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print(f"gds: {filled} cells filled from the kit, {len(macros.split())} macros kept abstract, top cell {top.name}, written to {out}")
