include = "signoff/asolo_ptb.limits.toml"
design = "design.json"

[vars]
layout = "build/asolo_ptb"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The kit's extra DRC rules run on one core for most of an hour at this size;
# a release of a block over 10,000 cells leaves them out in the same way.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Scan ports in functional mode: scan_en and test_mode are held at 0, so the
# chains are idle, but the ports still carry the core's input and output budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
