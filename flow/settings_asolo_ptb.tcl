# Asolo-PTB stepping A settings

# The outline, pins and floorplan are those of settings.tcl.

# repair on the routed database
# With the repairs of the register handshake and the stamps, routing and the routed tree's repair
# left lane 3's low-word macro clocked 0.226 ns after its capture registers, past the clock report's
# 0.2 ns, so the repair brings back any capture registers that clock more than 0.1 ns before their
# macro, as on the derivative.
set clock_capture_routed -0.10
# The third repair round there buffered a select for slew and left setup at -0.369 ns from
# +0.334 ns, so a round that leaves setup worse is taken back.
set eco_take_back 1
