# XOR of the base layers of two GDS files: a metal-only change leaves them empty.
#
# klayout -zz -r flow/base_xor.py -rd before=GDS -rd after=GDS -rd top=NAME
#
# Metal layers M1 to M9 and vias V1 to V9, in every datatype, may differ. Every
# other layer is base: wells, fins, active, gates and their cuts, implants and
# threshold-voltage layers, the local interconnect (LIG, LISD), V0, and the
# cell and die outlines. The cells draw their internal wiring in M1 and reach
# it through V0, so a change that moves no cell leaves V0 and below alone.

import sys

import pya

METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"FAIL base xor: no cell {top} in {path}")
    return layout, cell


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def region(layout, cell, key, store):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index), store)


before_layout, before_top = read(before)
after_layout, after_top = read(after)
if abs(before_layout.dbu - after_layout.dbu) > 1e-12:
    sys.exit("FAIL base xor: the two files have different database units")

keys = sorted(k for k in layer_keys(before_layout) | layer_keys(after_layout) if k[0] not in METAL_LAYERS)
if not keys:
    sys.exit("FAIL base xor: no base layer in either file")

store = pya.DeepShapeStore()
differing = 0
for key in keys:
    shapes_before = region(before_layout, before_top, key, store)
    shapes_after = region(after_layout, after_top, key, store)
    difference = shapes_before ^ shapes_after
    count = difference.count()
    area = difference.area() * before_layout.dbu ** 2
    print(f"base xor: layer {key[0]}/{key[1]} {shapes_before.count()} shapes before, "
          f"{shapes_after.count()} after, {count} in the XOR ({area:.4f} um2)")
    if count:
        differing += 1
        for polygon in list(difference.each())[:5]:
            box = polygon.bbox()
            print(f"base xor:   difference at {box.left * before_layout.dbu:.3f} {box.bottom * before_layout.dbu:.3f} "
                  f"to {box.right * before_layout.dbu:.3f} {box.top * before_layout.dbu:.3f}")

if differing:
    print(f"FAIL base xor: {differing} of {len(keys)} base layers differ")
    sys.exit(1)
print(f"PASS base xor: all {len(keys)} base layers are equal")
