# Asolo-PTB commit decision slack
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "decision report: $name is not set" }
  return $::env($name)
}

# DECISION_MARGIN moves the bar only to show that the check can fail
set layout [setting DECISION_LAYOUT]
set wires [setting DECISION_WIRES]
set report [setting DECISION_REPORT]
if {$wires ni {estimated extracted}} { error "decision report: DECISION_WIRES is $wires, not estimated or extracted" }

# read the slow corner alone
source [file join [file dirname [info script]] .. flow rc.tcl]
read_technology
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting SLOW_LIB_FILES] { read_liberty $lib }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set ::clock_tree_built [expr {$wires eq "extracted"}]
read_sdc [setting SDC_FILE]
set_wire_estimates
set period [get_property [get_clocks clk] period]
set margin [expr {[info exists ::env(DECISION_MARGIN)] && $::env(DECISION_MARGIN) ne "" ? $::env(DECISION_MARGIN) : 0.05 * $period}]

# time placed cells on estimated wires with ideal clocks, routed ones on their extraction
# The layout tool hands an extraction to the timer only through a SPEF file.
# Scale the capacitance as sign-off does at the slow corner.
if {$wires eq "estimated"} {
  estimate_parasitics -placement
  puts "decision report: $layout at the slow corner, estimated wires, ideal clocks"
} else {
  set_propagated_clock [all_clocks]
  set spef [file rootname $report].spef
  extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
  write_spef $spef
  set scaled [file rootname $report]_scaled.spef
  puts [exec [setting PYTHON_EXE] flow/spef_scale.py $spef $scaled 1.12]
  read_spef $scaled
  puts "decision report: $layout at the slow corner, extracted wires, propagated clocks"
}

# the commit unit's registers and what they feed inside it
set registers {}
foreach cell [get_cells -quiet u_commit.*] {
  if {[get_property $cell is_sequential]} { lappend registers $cell }
}
if {[llength $registers] == 0} {
  puts "decision report: FAIL no register found in u_commit"
  exit 1
}
set endpoints [get_pins -quiet -of_objects $registers -filter "direction == input"]
puts "decision report: [llength $registers] registers in u_commit"

# worst path of each group from the unit's registers back into them
set paths [find_timing_paths -from $registers -to $endpoints -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "decision report: FAIL no path inside u_commit"
  exit 1
}
set path [lindex $paths 0]
foreach other $paths {
  if {[get_property $other slack] < [get_property $path slack]} { set path $other }
}
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
set line [format "decision slack %.3f ns (%.1f%% of %.4f ns) from %s to %s" $slack [expr {100.0 * $slack / $period}] $period $start $end]
set handle [open $report w]
puts $handle $line
close $handle
puts "decision report: $line"

if {$slack < $margin} {
  puts [format "decision report: FAIL the decision keeps %.3f ns, under its margin of %.3f ns" $slack $margin]
  exit 1
}
puts [format "decision report: the decision keeps its margin of %.3f ns" $margin]
