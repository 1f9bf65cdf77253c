include = [
  "signoff/asolo_ptb_b.limits.toml",
  "signoff/asolo_ptb.sources.toml",
  "signoff/asolo_ptb_common.toml",
  "signoff/asolo_ptb_modes.toml",
]
design = "eco/design_b.json"

[vars]
layout = "build/asolo_ptb_b"

# The netlist is stepping B's RTL synthesized afresh, which the changed layout must equal.
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Stepping B reconnects placed spare cells on stepping A's routed layout and nothing else. The
# start is stepping A's final DEF with the top renamed.
[frozen]
start = "$layout/start.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports"]
reason = "metal-only respin: every cell stays where stepping A placed it, and only the wiring of Metal1 and up changes"
