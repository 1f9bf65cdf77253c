# Asolo-PTB stepping B reserve
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "reserve report: $name is not set" }
  return $::env($name)
}

# RESERVE_LIMIT moves the bar only to show that the check can fail
set reserve_limit [expr {[info exists ::env(RESERVE_LIMIT)] && $::env(RESERVE_LIMIT) ne "" ? $::env(RESERVE_LIMIT) : 0.5}]
set layout [setting RESERVE_LAYOUT]
set report [setting RESERVE_REPORT]

# read the slow corner alone, with the tree built
source [file join [file dirname [info script]] .. flow rc.tcl]
read_technology
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting SLOW_LIB_FILES] { read_liberty $lib }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_wire_estimates
set_propagated_clock [all_clocks]

# extract the routed wires
# The layout tool hands an extraction to the timer only through a SPEF file.
# Scale the capacitance as sign-off does at the slow corner.
set spef [file rootname $report].spef
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
write_spef $spef
set scaled [file rootname $report]_scaled.spef
puts [exec [setting PYTHON_EXE] flow/spef_scale.py $spef $scaled 1.12]
read_spef $scaled
puts "reserve report: $layout at the slow corner, extracted"

# the filter's registers feed only the pass decision
set sources [get_cells -quiet u_filter.*]
set sources [lmap cell $sources { expr {[get_property $cell is_sequential] ? $cell : [continue]} }]
if {[llength $sources] == 0} {
  puts "reserve report: FAIL no register found in u_filter"
  exit 1
}

# endpoints that the pass decision drives in its own cycle
set groups [dict create]
dict set groups page_write [get_pins -quiet -of_objects [get_cells -quiet u_table_writer.u_page*.u_macro] -filter "direction == input"]
dict set groups row_count [get_pins -quiet -of_objects [get_cells -quiet u_table_writer.rows*] -filter "direction == input"]
dict set groups any {}
# The register port's reads and writes take the stall flag's gates.
dict set groups register_port [get_pins -quiet -of_objects [get_cells -quiet u_reg_port.*] -filter "direction == input"]

set handle [open $report w]
set problems {}
dict for {group endpoints} $groups {
  if {$group ne "any" && [llength $endpoints] == 0} {
    lappend problems "no endpoint for $group"
    continue
  }
  if {$group eq "any"} {
    set paths [find_timing_paths -from $sources -path_delay max -group_path_count 1]
  } elseif {$group eq "register_port"} {
    set paths [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $sources -to $endpoints -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    lappend problems "no path from the filter to $group"
    continue
  }
  # Each path group gives its own worst path, so take the worst of them.
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} { set path $other }
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $handle [format "%-11s slack %.3f ns at %s" $group $slack $endpoint]
  puts [format "reserve report: %-11s slack %.3f ns at %s" $group $slack $endpoint]
  if {$slack < $reserve_limit} { lappend problems [format "%s slack %.3f ns under %.1f" $group $slack $reserve_limit] }
}
close $handle

foreach problem $problems { puts "reserve report: FAIL $problem" }
puts "reserve report: [expr {[llength $problems] ? "FAILED, [llength $problems] problems" : "every path keeps the reserve"}]"
exit [expr {[llength $problems] ? 1 : 0}]
