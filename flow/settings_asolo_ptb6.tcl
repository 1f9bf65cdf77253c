# Asolo-PTB six-lane derivative settings

# outline
# The core was fixed at the derivative's RTL freeze from the final cell area of its first full pass
# (run record 26) at 52% of the core less the 15 macros. The macro stack sets the height (three tile
# rows, the channel and the south band), so the width follows from the area.
set cell_area_frozen 1372666.0
set aspect_ratio 1.41
set core_width 2400.96
set core_height 1697.22

# floorplan
# The lane gap of each tile row, north first, carries that row's southbound nets and those of the
# rows above it. At the first global route 64, 132 and 225 nets crossed them on Metal2 and Metal4;
# with every gap at 105.6 um the south row's gap overflowed.
set lane_gap {105.6 131.52 158.4}
# The channel carries the register port, the descriptor's save and restore and the lanes' spill
# into the south band, and a 53 um channel overflowed where it meets the spine.
set channel_height 95.0
# The strip east of the page buffers carries the table writer's nets round the north page buffer.
set east_strip 40.32

# placement
set placement_routability 1
# Global placement's repair buffered rst_reg_n on the layout for the held set-up writes, and the
# clock tree's repair then removed that buffer, which left the port on its synchronizer's pins.
set keep_lone_port_buffers 1
# Left free, every lane's registers were drawn south towards the descriptor and the register port,
# and the channel and the south band overflowed while the north tile rows had room to spare.
set layout_fence_width 240.0
# Synthesis ties every constant input to one tie cell of each kind, and timing-driven placement
# buffered those two nets and the scan enable into trees of some 4,300 cells, which held unrelated
# registers together through the rest of the placement. The ties are made again after placement.
set tie_group_size 8
set hold_scan_enable 1

# clock tree
# The trunk runs east along the north corridor and down the lane gap to the root, which stands beside
# the gap in the middle corridor, next to the middle of the sinks. From a root at the west edge of the
# spine the tree's first level ran back west across the reorder block.
set clock_root_row 1
set clock_trunk_gap 1
# The tree builder hung each reorder macro on a leaf of its own, parted from its capture gates at the
# root's first level, and a read lost up to 0.39 ns to the clock with the derates.
set clock_capture_lead 0.05

# repair on the routed database
# One repair round routed new nets round the crowded page buffers' west end and left setup at
# -0.26 ns from +0.35 ns.
set eco_take_back 1
# The repair asks for setup only under +0.05 ns. With the register port repairs, setup was +0.089 ns
# as routed, and a setup repair on the routed database rerouted nets round the crowded mouths and
# left -0.135 ns, so the round that mended a weak buffer's slew and load was taken back.
set eco_setup_margin 0.05
# Routing and the routed tree's repair moved one macro's capture registers to 0.2 ns before it, so
# the repair brings back any that clock more than 0.1 ns before their macro.
set clock_capture_routed -0.10

# stepping B's change is in the RTL, so no setup is kept back for a metal change
set reserve_margin 0.0

# spares
# Every row point needs each spare type within 100 um, which takes at least 163 clusters here. At
# stepping A's 181.4 um2 a cluster that is 2.2% of the cells, so the derivative leaves out the xor2,
# which three nand2 and an inverter of a cluster can stand in for, and the buffer, which two
# inverters of neighbouring clusters can. Its 16 tied inputs then need two tie cells, the cluster
# takes 152.4 um2, and the clusters that the 2% wants beyond the covering go to the units. Cell area
# grew 7.8% from the spare stage to the final layout of run record 29, so the share counts 10%.
set spare_cells {
  flop sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and_or sg13g2_a21o_1
  or_and sg13g2_o21ai_1
  inv sg13g2_inv_1
  mux2 sg13g2_mux2_1
  tie_high sg13g2_tiehi
  tie_low sg13g2_tielo
}
set spare_growth 1.10
# The extra clusters go beside the units that a metal change is likeliest to touch, which for the
# record input fix were the descriptor's sequencer and the register port, and the commit unit's
# decision beside them. Four units give sixteen places, too few for the 22 extra clusters.
set spare_units {u_filter u_table_writer u_record_in u_reg_port u_descriptor u_commit}
# On the layout for the held set-up writes, the first routed repair round buffered slow wires on
# near-critical paths and lost 0.085 ns of setup, as the grade's did, and was taken back together
# with its capture clock retune. Slew repair leaves paths under 1.5 ns of slack alone.
set eco_slew_guard 1.5
# On the layout with the lone port buffer kept, the second routed repair round's detailed route left
# four violations at the page buffers' west end after three calls. The first round routed clean
# and met setup and hold, so the derivative stops after one round.
set eco_rounds 1
