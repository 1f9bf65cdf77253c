# Asolo-PTB scan enable distribution
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan_enable_tree.tcl]

set layout [setting SCAN_ENABLE_LAYOUT]
set corner [setting SCAN_ENABLE_CORNER]
set wires [setting SCAN_ENABLE_SPEF]
set report [setting SCAN_ENABLE_REPORT]
proc fail {message} {
  puts "scan enable report: FAIL $message"
  exit 1
}

# read one corner in shift mode
read_technology
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty $lib }
if {![file exists $layout]} { fail "no layout $layout" }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }

# A placed layout has no clock tree yet, so it is timed on ideal clocks and estimated wires.
if {$wires eq "estimate"} {
  read_sdc [setting SHIFT_SDC_FILE]
  set_wire_estimates
  estimate_parasitics -placement
  puts "scan enable report: $layout at the $corner corner, ideal clocks, wires estimated from placement"
} else {
  if {![file exists $wires]} { fail "no wires $wires" }
  set ::clock_tree_built 1
  read_sdc [setting SHIFT_SDC_FILE]
  set_propagated_clock [all_clocks]
  read_spef $wires
  puts "scan enable report: $layout at the $corner corner, wires from $wires"
}

# trace the enable from its port
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on port scan_en" }
set root [$port getNet]
lassign [enable_loads $root] pins cells
if {[llength $pins] == 0} { fail "scan_en reaches no pin" }
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} { incr enables }
}
puts [format "scan enable report: scan_en reaches %d pins through %d cells" [llength $pins] [llength $cells]]

# count the cells on each pin's way
set depths {}
set tree_depths {}
set foreign {}
set odd 0
set others {}
foreach pin $pins {
  lassign $pin iterm path
  if {[[$iterm getMTerm] getName] ne "SCE"} {
    lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  set in_tree 0
  foreach inst $path {
    if {[string match scan_enable_tree_* [$inst getName]]} {
      incr in_tree
    } elseif {$in_tree > 0} {
      dict set foreign [$inst getName] 1
    }
  }
  lappend depths [llength $path]
  lappend tree_depths $in_tree
  if {[inverter_count $path] % 2} { incr odd }
}
if {[llength $depths] == 0} { fail "scan_en reaches no scan enable" }

# sort the cells by type and origin
set masters {}
set origins {}
foreach inst $cells {
  dict incr masters [[$inst getMaster] getName]
  set origin [expr {[string match scan_enable_tree_* [$inst getName]] ? "tree" : [regsub {[0-9_]+$} [$inst getName] {}]}]
  dict incr origins $origin
}

# find the widest net
set widest 0
foreach net [concat [list $root] [lmap inst $cells { [output_iterm $inst] getNet }]] {
  if {$net eq "NULL"} continue
  set fanout [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {$fanout > $widest} { set widest $fanout }
}

# measure arrival and edges after the port
set port_pin [get_ports scan_en]
set early_start [tcl::mathfunc::min [get_property $port_pin arrival_min_rise] [get_property $port_pin arrival_min_fall]]
set late_start [tcl::mathfunc::max [get_property $port_pin arrival_max_rise] [get_property $port_pin arrival_max_fall]]
set early {}
set late {}
set edge 0.0
set edge_pin ""
foreach pin $pins {
  set iterm [lindex $pin 0]
  set sta_pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set values [lmap property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall slew_max} { get_property $sta_pin $property }]
  if {"" in $values} { fail "no arrival at [get_full_name $sta_pin]" }
  lappend early [expr {min([lindex $values 0], [lindex $values 1]) - $early_start}]
  lappend late [expr {max([lindex $values 2], [lindex $values 3]) - $late_start}]
  if {[lindex $values 4] > $edge} { set edge [lindex $values 4]; set edge_pin [get_full_name $sta_pin] }
}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
    set sta_pin [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set slew [get_property $sta_pin slew_max]
    if {$slew eq ""} { fail "no edge at [get_full_name $sta_pin]" }
    if {$slew > $edge} { set edge $slew; set edge_pin [get_full_name $sta_pin] }
  }
}

# find shift hold and setup
proc worst_path {delay} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}
set hold [worst_path min]
set setup [worst_path max]
if {$hold eq "" || $setup eq ""} { fail "no hold or setup check from scan_en" }
set hold_cells {}
foreach point [lrange [get_property $hold points] 0 end-1] {
  set cell [get_property [get_property $point pin] full_name]
  if {[string match */* $cell] && [file dirname $cell] ne [lindex $hold_cells end]} { lappend hold_cells [file dirname $cell] }
}

# write the report
set handle [open $report w]
set lines [list \
  [format "pins %d of %d scan enables, cells %d, levels %d to %d, tree levels %d to %d, widest net %d" \
    [llength $pins] $enables [llength $cells] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [tcl::mathfunc::min {*}$tree_depths] [tcl::mathfunc::max {*}$tree_depths] $widest] \
  "cells by type $masters" \
  "cells by origin $origins" \
  [format "arrival after the port %.3f to %.3f ns early, %.3f to %.3f ns late, edges up to %.3f ns" \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $edge] \
  [format "shift hold slack %.3f ns at %s through %s" [get_property $hold slack] \
    [get_full_name [get_property $hold endpoint]] [expr {[llength $hold_cells] ? [join $hold_cells {, }] : "no cell"}]] \
  [format "shift setup slack %.3f ns at %s" [get_property $setup slack] [get_full_name [get_property $setup endpoint]]] \
  [format "shift hold slack of the layout %.3f ns" [worst_slack -min]]]
foreach line $lines {
  puts $handle $line
  puts "scan enable report: $corner $line"
}
close $handle

# judge the tree
set problems {}
set missing [expr {$enables - ([llength $pins] - [llength $others])}]
if {$missing} { lappend problems "$missing scan enables are not on scan_en" }
if {[llength $others]} { lappend problems "scan_en reaches [llength $others] pins that are no scan enables, such as [lindex $others 0]" }
if {[tcl::mathfunc::min {*}$depths] != [tcl::mathfunc::max {*}$depths]} { lappend problems "pins see different numbers of buffers" }
if {[tcl::mathfunc::max {*}$tree_depths] == 0} { lappend problems "no cell of the scan enable tree" }
if {[dict size $foreign]} {
  lappend problems "the tree holds [dict size $foreign] cells from repair, such as [lindex [dict keys $foreign] 0]"
}
if {$odd} { lappend problems "$odd pins see scan_en inverted" }
if {$widest > $scan_fanout} { lappend problems "a net drives $widest pins, over $scan_fanout" }
if {$edge > $max_data_transition} { lappend problems [format "edges up to %.3f ns, over %.2f, at %s" $edge $max_data_transition $edge_pin] }
if {[get_property $hold slack] < 0} { lappend problems "hold missed" }
if {[get_property $setup slack] < 0} { lappend problems "setup missed" }
if {[llength $problems]} { fail [join $problems {, }] }
puts "scan enable report: the tree is balanced, holds no repair cell and meets shift timing at the $corner corner"
