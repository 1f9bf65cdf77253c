# Asolo-PTB shift-mode repair on the routed database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Functional mode holds scan_en at 0, so no earlier repair times its tree. Shift mode is timed
# here on its own constraints.
read_corner_views
read_db [file join $results 11_eco.odb]
set ::clock_tree_built 1
read_sdc [setting SHIFT_SDC_FILE]
set_propagated_clock [all_clocks]
set_wire_estimates $rc_scale
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
layout_hook eco

time_extracted 11_shift_eco SHIFT_SDC_FILE
report_corners shift "before the repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join $reports shift_before.setup_paths.rpt]

# Repair the shift paths, then route what changed. The scan enable tree is kept from repair, apart
# from its leaf nets, and functional mode holds it constant, so those leaves are judged only here.
set shift_cap_margin 15
if {[worst_slack -max] < $shift_setup_margin || [worst_slack -min] < 0} {
  global_route -start_incremental {*}[expr {$route_allow_overflow ? "-allow_congestion" : ""}]
  limit_data_transition
  repair_design -slew_margin $eco_slew_margin -cap_margin $shift_cap_margin
  repair_timing -setup -setup_margin $shift_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin [expr {$hold_margin / 2}]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  route_changes [file join $reports shift_eco_drc.rpt]
  global_connect
  time_extracted 11_shift_eco SHIFT_SDC_FILE
}
report_corners shift "after the repair"
check_antennas -report_file [file join $reports shift_eco_antenna.rpt]
save_stage 11_shift_eco
