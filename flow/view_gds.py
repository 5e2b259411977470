# Read-back of the GDS view: one top cell, the block's, within the LEF outline.
#
# klayout -zz -r flow/view_gds.py -rd gds_file=GDS -rd lef_file=LEF -rd top=NAME

import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the status is given as a number.
def fail(message):
    print(f"view gds: {message}", file=sys.stderr)
    sys.exit(1)


with open(lef_file) as handle:
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", handle.read(), re.MULTILINE)
if size is None:
    fail(f"no SIZE in {lef_file}")
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops} in {gds_file}, expected only {top}")
cell = layout.top_cell()
extent = cell.dbbox()
if cell.child_instances() == 0 or extent.empty():
    fail(f"{top} in {gds_file} holds nothing")

# Pins and wires at the edge may stand out of the outline by half a wire.
margin = 0.1
if extent.left < -margin or extent.bottom < -margin or extent.right > width + margin or extent.top > height + margin:
    fail(f"{top} spans {extent} in {gds_file}, beyond the {width} x {height} um outline")

layers = sum(1 for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
print(f"read {gds_file.split('/')[-1]}: top cell {top}, {cell.child_instances()} instances of "
      f"{layout.cells() - 1} cells, {layers} layers, extent {extent.left:.3f} {extent.bottom:.3f} "
      f"{extent.right:.3f} {extent.top:.3f} um within the {width:.3f} x {height:.3f} um outline")
