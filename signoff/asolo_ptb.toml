include = [
  "signoff/asolo_ptb.limits.toml",
  "signoff/asolo_ptb.sources.toml",
  "signoff/asolo_ptb_common.toml",
  "signoff/asolo_ptb_modes.toml",
]
design = "design.json"

[vars]
layout = "build/asolo_ptb"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

