# Asolo-PTB 150 MHz speed grade settings

# The grade keeps stepping A's outline, pins and floorplan, which settings.tcl gives.

# stepping B's change is in the RTL, so no setup is kept back for a metal change
set reserve_margin 0.0

# read clock structure
# The trial at 6.6667 ns left the reads of the reorder macros as the worst class: the tree builder
# gave each macro's clock pin a leaf of its own, apart from the registers from the root's first
# level, so the derates acted on both whole clock paths, and one capture register lay 314 um from its
# macro. Each macro's read clock now hangs on its capture registers' branch, level with them.
set clock_read_gap -0.10
set clock_read_tolerance 0.10
set capture_reach 40.0
set clock_gate_macro_groups 1

# routed timing
set constraints_after_extraction 1

# repair on the routed database
# With the repairs of the register handshake and the stamps, the third repair round buffered the
# table writer's word-kind select for slew and left setup at -0.074 ns from +0.279 ns, so a round
# that leaves setup worse is taken back.
set eco_take_back 1
# On the layout for the held set-up writes, the first round's slew repair buffered the word_kind
# select into weak cells on long wires and left setup at -0.313 ns from +0.333 ns, so the round was
# taken back and 25 data edges stayed over the flow's limit. With slew repair kept off paths under
# 1.5 ns of slack, three rounds kept +0.331 ns and left two edges.
set eco_slew_guard 1.5
