# Asolo-PTB final database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 12_fill
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# write the database before extraction, which drops the router's patches
save_stage final

# routed timing at every corner, on the extracted wires
time_extracted final
set handle [open [file join $reports final.summary.rpt] w]
foreach corner $corners {
  set line [format "%s setup_wns_ns %.4f setup_tns_ns %.4f hold_wns_ns %.4f hold_tns_ns %.4f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $handle $line
  puts "final: $line"
}
set line [format "slew_violations %d capacitance_violations %d fanout_violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $handle $line
puts "final: $line"

# slowest data edge, against the flow's own limit
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {$slew > $max_data_transition} { incr over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "data_slew_worst_ns %.3f data_slew_over_limit %d" $worst_slew $over]
puts $handle $line
puts "final: $line at $worst_pin"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $reports final.setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $reports final.hold_paths.rpt]

# cell area, fill excluded
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|decap} [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $handle [format "cell_area_um2 %.0f" $area]
puts [format "final: cell area %.0f um2" $area]

# wiring and antennas
set antennas [check_antennas]
puts $handle "antenna_nets $antennas"
puts "final: $antennas nets break antenna rules"
close $handle
