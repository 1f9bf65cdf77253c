# Asolo-PTB flow settings

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set design [setting DESIGN]
set results [setting RESULTS_DIR]
set reports [file join $results reports]
file mkdir $reports

# outline
# The core was fixed at RTL freeze from the final cell area of the frozen RTL at 52% utilization and
# 1.5:1 (run record 13), and stays as it is.
set cell_area_frozen 977737.0
set target_utilization 0.52
set aspect_ratio 1.5
set core_width 2089.44
set core_height 1402.38
# die margins on the site and row grid
set margin_x 10.08
set margin_y 11.34

# macros
set sram_rob RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_page RM_IHPSG13_1P_256x64_c2_bm_bist
set corridor_least 80.0
# Each corridor holds its lane's cells, about 92,000 um2 at global placement, at two thirds density.
set lane_corridor 141.86
set page_corridor_height 90.0
set channel_height 50.0
set lane_gap 105.6
set tile_gap 11.34
set east_strip 20.16
set halo 5.0

# macro queries: hierarchy patterns on instance names
set rob_lane_pattern {g_lane\[?(\d+)\]?\.}
set rob_low_pattern {\.u_\w*(lo|low)\w*\.}
set rob_high_pattern {\.u_\w*(hi|high)\w*\.}
set desc_pattern {u_descriptor\.}
set page0_pattern {u_table_writer\.u_page0\.}
set page1_pattern {u_table_writer\.u_page1\.}

# placement and routing
set signal_layers Metal1-Metal5
set placement_density 0.62
set placement_routability 0
# fence for each lane's frame layout registers in its corridor, width and distance from the macros
set layout_fence_width 0
set layout_fence_margin 30.0
# loads a tie cell takes once placement is done; 0 keeps synthesis's tie nets through placement
set tie_group_size 0
# keep the scan enable net whole through placement
set hold_scan_enable 0
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set port_buffer sg13g2_buf_4
# keep a lone buffer on an input port that an earlier repair placed, where set
set keep_lone_port_buffers 0

# data edges
# Repair holds every data net to about a tenth of the clock period at the slow corner, where the
# cells' own limit is 2.5 ns. Slower edges made delays swing with every derate, and the worst path
# ran through 1.4 to 1.7 ns edges on long wires.
set max_data_transition 0.75
proc limit_data_transition {} {
  set_max_transition $::max_data_transition [current_design]
  puts [format "repair: data edges at most %.2f ns" $::max_data_transition]
}

# reset distribution
# The core reset's tree starts behind the synchronizer's test bypass. Each buffer drives up to the
# cells' fanout limit, and the cells grow towards the root.
set reset_register {u_core_reset.stage2_q*}
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 8
set scan_core_chains 7
set scan_fanout 8

# spares
# Clusters cover every row point within the reach, less the cluster's own spread and half the step
# between row points, which the spare stage works out from the cluster's layout.
set spare_share 0.02
set spare_growth 1.05
set spare_reach 100.0
set spare_step 10.0
set spare_snap 30.0
set spare_point_step 4.0
# Each tie cell of a cluster holds up to eight inputs, the cells' fanout limit.
set spare_tie_fanout 8
set spare_cells {
  flop sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and_or sg13g2_a21o_1
  or_and sg13g2_o21ai_1
  inv sg13g2_inv_1
  buf sg13g2_buf_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  tie_high sg13g2_tiehi
  tie_low sg13g2_tielo
}
set spare_units {u_filter u_table_writer u_record_in u_reg_port}

# clock tree
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_step 400.0
set clock_trunk_inset 15.0
# tile row whose corridor mouth holds the root; empty for the middle of the register mass
set clock_root_row ""
set clock_trunk_gap 0
set clock_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_cluster 8
# A leaf's sinks span at most this much, under the height of an SRAM (119 um), because a leaf with
# sinks above and below a page buffer was routed round the macro and had a 290 ps clock edge.
set clock_tree_diameter 100
set clock_max_skew 0.15
# Registers behind one buffer of a clock gate's copy span at most this much in x and y together, in
# um, and those behind one copy twice as much, with at most this many buffers to a copy.
set clock_gate_span 150.0
set clock_gate_buffers 4
set clock_gate_buffer sg13g2_buf_4
# A gate whose copies take more enable pins than a cell may drive feeds them through a tree of its own.
set clock_gate_enable_fanout 8
set clock_gate_enable_cells {sg13g2_buf_4 sg13g2_buf_8}
# An SRAM clock pin behind a gate that comes earlier than its capture registers by more than this
# gets delay cells of this kind.
set clock_macro_align 0.05
set clock_macro_delay_cell sg13g2_buf_2
# Where set, each reorder macro's capture registers are clocked from clock_capture_lead to
# clock_capture_lead_max after its clock pin, by up to clock_capture_cells delay cells of the kind
# above in front of each capture gate copy, each worth about clock_capture_step at the slow corner.
set clock_capture_lead ""
set clock_capture_lead_max 0.10
set clock_capture_cells 3
set clock_capture_step 0.09

# Where set, each reorder macro's read clock pin hangs on the branch of the tree that clocks its
# capture registers, at clock_read_gap from their mean with clock_read_tolerance, and capture
# registers lie within capture_reach um of the macro pin that drives them, behind a gate copy of
# their own (clock_gate_macro_groups).
set clock_read_gap ""
set clock_read_tolerance 0.15
set clock_read_cells 4
set clock_read_branch_cell sg13g2_buf_8
set clock_read_lift 0.10
set capture_reach ""
set clock_gate_macro_groups 0

# repair after the tree
set setup_margin 0.05
set hold_margin 0.1
# Extraction took 0.11 ns more hold slack off the SRAM inputs than global-route estimates did.
set sram_hold_margin 0.1
# Stepping B adds spare gates on the register port's paths and on the filter's pass decision.
set reserve_margin 0.5

# routing
# Metal1 carries the cells' pins, so signals route from Metal2 up. Metal2 and Metal3 keep more room
# for the pins' access.
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1}
set route_allow_overflow 1
set antenna_margin 10
set route_time_limit 2400
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# repair on the routed database
# Where set, the late stages read the constraints again once the extraction is in, as sign-off
# does, so that the port budgets refer to the register that sign-off picks.
set constraints_after_extraction 0
# Routed timing reads the slow and fast corners on capacitance scaled as sign-off scales it, so the
# margins cover only the two extractions' own difference.
set eco_rounds 3
# take back a repair round on the routed database that leaves setup worse, where the layout tool can
set eco_take_back 0
set eco_setup_margin 0.1
set shift_setup_margin 0.2
# Routing the repair's own buffers took up to 0.085 ns off the hold that it had reached, so a round
# that leaves less than this is followed by another.
set eco_hold_least 0.03
set eco_slew_margin 30
# slew repair leaves nets on paths under this setup slack alone, where set (ns)
set eco_slew_guard ""
# delay cells for SRAM inputs, each with its least delay (fast) and its largest (slow), in ns
set hold_pad_cells {
  sg13g2_dlygate4sd1_1 0.10 0.40
  sg13g2_dlygate4sd2_1 0.14 0.50
  sg13g2_dlygate4sd3_1 0.27 0.85
}

source [file join [file dirname [info script]] rc.tcl]

# read the technology, cells, macros and timing views
proc read_views {} {
  read_technology
  read_lef [setting SC_LEF]
  foreach lef [setting MACRO_LEFS] { read_lef $lef }
  foreach lib [setting LIB_FILES] { read_liberty $lib }
}

# load a stage database with its timing views and constraints
proc load_stage {name} {
  global results
  read_views
  read_db [file join $results $name.odb]
  read_sdc [setting SDC_FILE]
  set_wire_estimates
}

proc save_stage {name} {
  global results
  write_db [file join $results $name.odb]
  write_def [file join $results $name.def]
}

# the six-lane derivative's own outline, floorplan and clock figures
set design_settings [file join [file dirname [info script]] settings_$design.tcl]
if {[file exists $design_settings]} { source $design_settings }

set_thread_count [setting THREADS]
