# Streams the final DEF to GDS with the cells' own layouts.
#
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform_dir=DIR -rd top=NAME

import os
import sys

import pya

lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# The technology file's LEF paths count from the DEF's folder, and a DEF
# read from anywhere else loses its vias with only a warning, so the LEF
# files are given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
]

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# Cells made from the LEF are emptied and take their drawn layout from the
# kit's GDS, read into the same layout so that cells of one name merge.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in sorted(os.listdir(gds_dir)):
    if name.endswith(".gds"):
        layout.read(os.path.join(gds_dir, name))

# The kit has no drawn layout of the SRAM, so its cell stays empty, as in
# the platform's own flow.
missing = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(("VIA", "fakeram_")):
        missing.append(cell.name)
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))

# Only the design's own cells go out, as instances under the top cell.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds_file)
print(f"gds: {gds_file}, {output.cells()} cells")
