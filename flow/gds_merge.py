# Asolo-PTB GDS merge
import os
import re
import sys

import klayout.db as db

if len(sys.argv) < 4:
    sys.exit("usage: gds_merge.py LAYOUT.def OUT.gds CELLS.gds ...")
def_file, gds_file = sys.argv[1:3]
cell_gds = sys.argv[3:]
# the top cell takes the DEF's design name, which differs between the steppings
with open(def_file) as handle:
    design = next((line.split()[1] for line in handle if line.startswith("DESIGN ")), None)
if design is None:
    sys.exit(f"gds merge: {def_file} has no DESIGN line")

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Give the LEF files by their full paths, because paths in the kit's technology file count from the
# DEF's folder and a miss there drops the vias with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]
config.map_file = platform + "/sg13g2.map"
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False
config.produce_fills = True
config.macro_resolution_mode = 2
options.lefdef_config = config

print(f"gds merge: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds merge: {def_file} has no cell {design}")

# the cells' own layouts in place of their abstracts
for path in cell_gds:
    print(f"gds merge: reading {path}")
    layout.read(path)

# every cell that the design places must have a layout; the SRAMs' bit-cell edge cells are empty by design
empty_by_design = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_by_design.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds merge: {len(missing)} cells have no layout, first {sorted(missing)[:5]}")

# keep the design and what it calls
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
output.write(gds_file)
print(f"gds merge: wrote {gds_file}, {len(list(output_top.each_child_cell()))} cells under {design}")
