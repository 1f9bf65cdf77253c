include = [
  "signoff/asolo_ptb6.limits.toml",
  "signoff/asolo_ptb6.sources.toml",
  "signoff/asolo_ptb_common.toml",
]
design = "designs/asolo_ptb6.json"

[vars]
layout = "build/asolo_ptb6"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Outline fixed at the derivative's RTL freeze: 2421.12 x 1719.90 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 4164100
