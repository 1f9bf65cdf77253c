# Asolo-PTB setup slack by path class
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "path classes: $name is not set" }
  return $::env($name)
}

set layout [setting PATHS_LAYOUT]
set wires [setting PATHS_WIRES]
set report [setting PATHS_REPORT]
if {$wires ni {estimated propagated extracted}} {
  error "path classes: PATHS_WIRES is $wires, not estimated, propagated or extracted"
}

# read the slow corner alone
source [file join [file dirname [info script]] .. flow rc.tcl]
read_technology
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting SLOW_LIB_FILES] { read_liberty $lib }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set ::clock_tree_built [expr {$wires ne "estimated"}]
read_sdc [setting SDC_FILE]
set_wire_estimates
set period [get_property [get_clocks clk] period]

# Placed cells are timed on estimated wires with ideal clocks, a built tree on estimated wires with
# its own clock, and routed wires on their extraction, scaled as sign-off scales it at the slow corner.
switch $wires {
  estimated {
    estimate_parasitics -placement
  }
  propagated {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  extracted {
    set_propagated_clock [all_clocks]
    set spef [file rootname $report].spef
    extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
    write_spef $spef
    set scaled [file rootname $report]_scaled.spef
    puts [exec [setting PYTHON_EXE] flow/spef_scale.py $spef $scaled 1.12]
    read_spef $scaled
  }
}
puts [format "path classes: %s at the slow corner, %s wires, clk at %.4f ns" $layout $wires $period]

# objects of each class
proc registers_of {pattern} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if {[get_property $cell is_sequential] && ![string match RM_* [get_property $cell ref_name]]} { lappend found $cell }
  }
  return $found
}
proc data_pins {registers} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $registers -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    if {[get_name $pin] in {RESET_B SCE SCD}} continue
    lappend pins $pin
  }
  return $pins
}
set macro_2p [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *]
set macro_1p [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
if {[llength $macro_2p] == 0 && [llength $macro_1p] == 0} {
  set macro_2p {}
  set macro_1p {}
  foreach cell [get_cells -hierarchical *] {
    switch [get_property $cell ref_name] {
      RM_IHPSG13_2P_256x32_c2_bm_bist { lappend macro_2p $cell }
      RM_IHPSG13_1P_256x64_c2_bm_bist { lappend macro_1p $cell }
    }
  }
}
if {[llength $macro_2p] == 0 || [llength $macro_1p] == 0} {
  puts "path classes: FAIL no reorder or 256x64 macro found"
  exit 1
}
proc macro_pins {macros direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $macros -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} continue
    lappend pins $pin
  }
  return $pins
}
set commit_registers [registers_of u_commit.*]
set lane_registers [registers_of g_lane*.u_lane.*]
set state_registers [registers_of g_lane*.u_lane.state*]
set record_registers [registers_of u_record_in.*]
set core_inputs [get_ports {rec_valid rec_first rec_last rec_data[*]}]
set core_outputs [get_ports {rec_ready tbl_valid tbl_kind[*] tbl_data[*]}]

# class name, then the arguments that pick its paths
set classes [list \
  read_2p [list -through [macro_pins $macro_2p output]] \
  read_1p [list -through [macro_pins $macro_1p output]] \
  macro_inputs_2p [list -to [macro_pins $macro_2p input]] \
  macro_inputs_1p [list -to [macro_pins $macro_1p input]] \
  commit_decision [list -from $commit_registers -to [data_pins $commit_registers]] \
  lane_state [list -to [data_pins $state_registers]] \
  beat_to_lanes [list -from $record_registers -to [data_pins $lane_registers]] \
  tbl_ready [list -from [get_ports tbl_ready]] \
  record_inputs [list -from $core_inputs] \
  core_outputs [list -to $core_outputs] \
  reg_to_core [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
  core_to_reg [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  all [list] \
]

set handle [open $report w]
puts $handle [format "%-16s %9s %9s  %s" class slack failing worst_endpoint]
set status 0
foreach {name arguments} $classes {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "path classes: FAIL no path in class $name"
    set status 1
    continue
  }
  set worst [lindex $paths 0]
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < [get_property $worst slack]} { set worst $path }
    if {$slack < 0} { incr failing }
  }
  set line [format "%-16s %+9.3f %9d  %s (%d endpoints)" $name [get_property $worst slack] $failing \
    [get_full_name [get_property $worst endpoint]] [llength $paths]]
  puts $handle $line
  puts "path classes: $line"
}
close $handle
exit $status
