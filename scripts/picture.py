# Layout picture from a DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: picture.py LAYOUT.def PICTURE.png")
layout_file, picture_file = sys.argv[1:]

# Read the DEF with the kit's LEF views
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]
options.lefdef_config.macro_resolution_mode = 1
print(f"picture: reading {layout_file}")

# Draw the whole block on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(layout_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 800, 544)
print(f"picture: wrote {picture_file}")
