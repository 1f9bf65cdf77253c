#!/usr/bin/env python3
"""Asolo-PTB base layer comparison"""

import sys

import klayout.db as db

# Metal1 and every layer above it, with their vias, may change in a metal-only respin. Every other
# layer, contacts included, must match. Numbers are the kit's GDS layers.
METAL_STACK = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}

if len(sys.argv) != 3:
    sys.exit("usage: base_layers.py BASE.gds CHANGED.gds")
base_path, changed_path = sys.argv[1:]

# read both layouts into one, so that shared cells are compared once
layout = db.Layout()
tops = []
for path in (base_path, changed_path):
    before = {cell.cell_index() for cell in layout.top_cells()}
    layout.read(path)
    added = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
    if len(added) != 1:
        sys.exit(f"base layers: {path} gives {len(added)} new top cells, not one")
    tops.append(added[0])
print(f"base layers: {tops[0].name} from {base_path}, {tops[1].name} from {changed_path}")

# compare every base layer, flattened
store = db.DeepShapeStore()
differences = 0
compared = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in METAL_STACK:
        continue
    regions = [db.Region(top.begin_shapes_rec(index), store) for top in tops]
    xor = regions[0] ^ regions[1]
    count = xor.count()
    compared += 1
    print(f"base layers: {info.layer}/{info.datatype} {regions[0].count()} and {regions[1].count()} shapes, "
          f"{count} differ")
    if count:
        differences += 1
        box = xor.bbox()
        print(f"base layers: FAIL {info.layer}/{info.datatype} differs within {box}")

if compared == 0:
    sys.exit("base layers: no base layer found")
if differences:
    print(f"base layers: FAILED, {differences} of {compared} layers differ")
    sys.exit(1)
print(f"base layers: every one of {compared} layers below Metal1 matches")
