# Asolo-PTB core reset distribution
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "reset report: $name is not set" }
  return $::env($name)
}

set layout [setting RESET_LAYOUT]
set corner [setting RESET_CORNER]
set spef [setting RESET_SPEF]
set report [setting RESET_REPORT]
source flow/reset_tree.tcl

# read one corner, so no arrival mixes corners
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty $lib }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef $spef
puts "reset report: $layout at the $corner corner, wires from $spef"

# the tree behind the synchronizer
# Repair may put an inverter pair on the one net it may touch, from the bypass multiplexer to the
# top of the tree. From each load of the synchronizer, follow such a chain of single loads, and take
# the one that reaches the most reset pins as the tree. Fail on an odd count of inverters.
proc follow_chain {net} {
  set inverters 0
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { incr inverters }
    set net [[output_iterm $inst] getNet]
  }
  list $net $inverters
}
set block [ord::get_db_block]
set stage [lmap inst [$block getInsts] { expr {[string match {u_core_reset.stage2_q*} [$inst getName]] ? $inst : [continue]} }]
if {[llength $stage] != 1} {
  puts "reset report: FAIL the core reset synchronizer's second stage matches [llength $stage] cells"
  exit 1
}
set root NULL
set most 0
foreach iterm [[[output_iterm [lindex $stage 0]] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set out [output_iterm [$iterm getInst]]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  lassign [follow_chain [$out getNet]] net count
  set reached [llength [lindex [reset_loads $net] 0]]
  if {$reached > $most} {
    set most $reached
    set root $net
    set inverters $count
  }
}
if {$root eq "NULL"} {
  puts "reset report: FAIL nothing follows the core reset synchronizer"
  exit 1
}
if {$inverters % 2} {
  puts "reset report: FAIL the reset reaches its tree through $inverters inverters"
  exit 1
}
lassign [reset_loads $root] sinks buffers
if {[llength $sinks] == 0} {
  puts "reset report: FAIL no pin behind [$root getName]"
  exit 1
}
set driver ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} { set driver [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] }
}

# buffers between the root and each pin
proc depth {iterm root} {
  set levels 0
  set net [$iterm getNet]
  while {$net ne $root} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set inst [$other getInst] }
    }
    set net [[$inst findITerm A] getNet]
    incr levels
  }
  return $levels
}

# release edge from the bypass mux to every pin, late and early
set start_late [get_property $driver arrival_max_rise]
set start_early [get_property $driver arrival_min_rise]
set insertions {}
set depths {}
set pins {}
foreach iterm $sinks {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    puts "reset report: FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  lappend insertions [expr {$late - $start_late}] [expr {$early - $start_early}]
  lappend depths [depth $iterm $root]
  lappend pins $pin
}
set insertion_least [tcl::mathfunc::min {*}$insertions]
set insertion_most [tcl::mathfunc::max {*}$insertions]

# recovery and removal at the pins
set recovery [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
set removal [lindex [find_timing_paths -to $pins -path_delay min -group_path_count 1] 0]
if {$recovery eq "" || $removal eq ""} {
  puts "reset report: FAIL no recovery or removal check at the reset pins"
  exit 1
}

set handle [open $report w]
set lines [list \
  [format "pins %d buffers %d levels %d to %d" [llength $sinks] [llength $buffers] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]] \
  [format "insertion %.3f to %.3f ns" $insertion_least $insertion_most] \
  [format "recovery slack %.3f ns at %s" [get_property $recovery slack] [get_full_name [get_property $recovery endpoint]]] \
  [format "removal slack %.3f ns at %s" [get_property $removal slack] [get_full_name [get_property $removal endpoint]]]]
foreach line $lines {
  puts $handle $line
  puts "reset report: $corner $line"
}
close $handle

# a balanced tree, and both checks met
set problems {}
if {[tcl::mathfunc::min {*}$depths] != [tcl::mathfunc::max {*}$depths]} { lappend problems "pins see different numbers of buffers" }
if {[get_property $recovery slack] < 0} { lappend problems "recovery missed" }
if {[get_property $removal slack] < 0} { lappend problems "removal missed" }
if {[llength $problems]} {
  puts "reset report: FAIL [join $problems {, }]"
  exit 1
}
puts "reset report: the tree is balanced and meets recovery and removal"
