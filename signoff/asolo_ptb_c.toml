include = [
  "signoff/asolo_ptb_c.limits.toml",
  "signoff/asolo_ptb.sources.toml",
  "signoff/asolo_ptb_common.toml",
  "signoff/asolo_ptb_modes.toml",
]
design = "eco/design_c.json"

[vars]
layout = "build/asolo_ptb_c"

# The netlist is stepping C's RTL synthesized afresh, which the changed layout must equal.
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Stepping C reconnects placed spare cells on stepping B's routed layout and nothing else. The
# start is stepping B's final DEF with the top renamed.
[frozen]
start = "$layout/start.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports"]
reason = "metal-only respin: every cell stays where stepping A placed it and stepping B left it, and only the wiring of Metal1 and up changes"
