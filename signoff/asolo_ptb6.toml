include = [
  "signoff/asolo_ptb6.limits.toml",
  "signoff/asolo_ptb6.sources.toml",
  "signoff/asolo_ptb_common.toml",
  "signoff/asolo_ptb_modes.toml",
]
design = "designs/asolo_ptb6.json"

[vars]
layout = "build/asolo_ptb6"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

