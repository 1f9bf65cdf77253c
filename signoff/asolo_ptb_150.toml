include = [
  "signoff/asolo_ptb_150.limits.toml",
  "signoff/asolo_ptb_150.sources.toml",
  "signoff/asolo_ptb_common.toml",
]
design = "designs/asolo_ptb_150.json"

[vars]
layout = "build/asolo_ptb_150"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The grade's functional constraints set the core clock at 6.6667 ns and read the four-lane
# block's; scan shift is the same.
[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
