# Extra DRC rules on stepping B's final GDS
#
# A release of a block over 10,000 cells leaves the kit's extra DRC rules out,
# so the level's own configuration turns them off. This one runs them once on
# the final GDS and the DEF that drc holds it to.
include = "signoff/asolo_ptb_b.limits.toml"
design = "eco/design_b.json"

[files]
def = "build/asolo_ptb_b/final.def"
gds = "build/asolo_ptb_b/final.gds"

[decks]
extra_rules = true

# The DEF's export needs the kit's SRAM macros by name
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
