# Asolo-PTB clock insertion and skew
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock report: $name is not set" }
  return $::env($name)
}

set insertion_limit 3.0
set skew_limit 0.6

# designed gap between an SRAM clock pin and the mean of its capture registers, with its tolerance,
# for each macro master and clock pin; CLOCK_MACRO_GAPS gives a level's own, as a pattern on
# MASTER/PIN, gap and tolerance in ns
set macro_gaps {* 0.0 0.2}
if {[info exists ::env(CLOCK_MACRO_GAPS)] && $::env(CLOCK_MACRO_GAPS) ne ""} { set macro_gaps $::env(CLOCK_MACRO_GAPS) }
if {[llength $macro_gaps] % 3 != 0} { error "clock report: CLOCK_MACRO_GAPS is not a list of pattern, gap and tolerance" }
proc macro_rule {master} {
  foreach {pattern gap tolerance} $::macro_gaps {
    if {[string match $pattern $master]} { return [list $gap $tolerance] }
  }
  error "clock report: no designed gap for $master"
}
set layout [setting CLOCK_LAYOUT]
set corner [setting CLOCK_CORNER]
set report [setting CLOCK_REPORT]

# read one corner, so no arrival mixes corners
source [file join [file dirname [info script]] .. flow rc.tcl]
read_technology
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty $lib }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set_wire_estimates [list {} $factor]
if {[llength [get_nets -quiet clk_root]] == 0} {
  puts "clock report: FAIL $layout has no clock tree"
  exit 1
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) ne ""} {
  # The layout tool hands an extraction to the timer only through a SPEF file.
  # Scale the capacitance of the slow and fast corners as sign-off does.
  set spef [file rootname $report].spef
  extract_parasitics -ext_model_file [setting CLOCK_EXTRACT]
  write_spef $spef
  if {$factor != 1.0} {
    set scaled [file rootname $report]_scaled.spef
    puts [exec [setting PYTHON_EXE] flow/spef_scale.py $spef $scaled $factor]
    set spef $scaled
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "clock report: $layout at the $corner corner"

# arrival at every sink of clk, late and with derates, rising edge
set sinks [all_registers -clock clk -clock_pins]
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "clock report: FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals [list [get_full_name $pin] $arrival [expr {[string match RM_* [get_property [get_property $pin instance] ref_name]] ? "macro" : "register"}]]
}
set arrivals [lsort -real -index 1 $arrivals]
set first [lindex $arrivals 0 1]
set last [lindex $arrivals end 1]
set skew [expr {$last - $first}]

set handle [open $report w]
puts $handle "corner $corner"
puts $handle [format "sinks %d" [llength $arrivals]]
puts $handle [format "insertion_min_ns %.3f" $first]
puts $handle [format "insertion_max_ns %.3f" $last]
puts $handle [format "skew_ns %.3f" $skew]
foreach kind {register macro} {
  set mine [lmap item $arrivals { expr {[lindex $item 2] eq $kind ? [lindex $item 1] : [continue]} }]
  if {[llength $mine]} {
    puts $handle [format "%s_arrival_ns %.3f %.3f" $kind [lindex $mine 0] [lindex $mine end]]
  }
}
# arrivals in steps of 0.1 ns
puts $handle "arrivals"
set bins {}
foreach item $arrivals { dict incr bins [expr {int([lindex $item 1] * 10)}] }
dict for {bin count} $bins { puts $handle [format "  %.1f %5d" [expr {$bin / 10.0}] $count] }
puts $handle "earliest"
foreach item [lrange $arrivals 0 4] { puts $handle [format "  %.3f %s" [lindex $item 1] [lindex $item 0]] }
puts $handle "latest"
foreach item [lrange $arrivals end-4 end] { puts $handle [format "  %.3f %s" [lindex $item 1] [lindex $item 0]] }

# each macro against the registers that capture its outputs
set problems {}
set macro_gap 0.0
set leads {}
set capture_pins [dict create]
foreach item $arrivals {
  lassign $item name arrival kind
  if {$kind ne "macro"} continue
  set inst [get_property [get_pins $name] instance]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set captures [get_fanout -from $outputs -endpoints_only -only_cells]
  set capture_arrivals {}
  foreach capture $captures {
    set clock_pin [get_pins -quiet -of_objects $capture -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} continue
    lappend capture_arrivals [get_property $clock_pin arrival_max_rise]
    dict set capture_pins [get_full_name $clock_pin] 1
  }
  if {![llength $capture_arrivals]} continue
  set mean [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
  set gap [expr {$arrival - $mean}]
  lassign [macro_rule [get_property $inst ref_name]/[get_property [get_pins $name] lib_pin_name]] designed tolerance
  if {$designed < 0} { lappend leads [expr {-$gap}] }
  set macro_gap [expr {max($macro_gap, abs($gap - $designed))}]
  puts $handle [format "macro %s %.3f, %d capture registers %.3f to %.3f, mean %.3f, gap %+.3f, designed %+.3f +- %.3f" $name $arrival \
    [llength $capture_arrivals] [tcl::mathfunc::min {*}$capture_arrivals] [tcl::mathfunc::max {*}$capture_arrivals] $mean $gap $designed $tolerance]
  if {abs($gap - $designed) > $tolerance} {
    lappend problems [format "macro pin %s is %+.3f ns from its capture registers, outside %+.3f +- %.3f ns" $name $gap $designed $tolerance]
  }
}
puts $handle [format "macro_gap_ns %.3f" $macro_gap]

# A designed gap under zero is a capture lead, which the other sinks' spread must leave room for.
if {[llength $leads]} {
  set others [lmap item $arrivals { expr {[dict exists $capture_pins [lindex $item 0]] || [lindex $item 2] eq "macro" ? [continue] : [lindex $item 1]} }]
  set spread [expr {[tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others]}]
  set lead [tcl::mathfunc::max {*}$leads]
  puts $handle [format "capture_lead_ns %.3f other_sinks_spread_ns %.3f sum %.3f" $lead $spread [expr {$lead + $spread}]]
  puts [format "clock report: capture lead up to %.3f ns, other sinks spread %.3f ns, together %.3f ns" $lead $spread [expr {$lead + $spread}]]
  if {$lead + $spread > $skew_limit} { lappend problems [format "capture lead and the other sinks' spread %.3f ns over %.1f" [expr {$lead + $spread}] $skew_limit] }
}
close $handle

puts [format "clock report: %s, %d sinks, insertion %.3f to %.3f ns, skew %.3f ns, macros within %.3f ns of their designed gaps" \
  $corner [llength $arrivals] $first $last $skew $macro_gap]
if {$last > $insertion_limit} { lappend problems [format "insertion %.3f ns over %.1f" $last $insertion_limit] }
if {$skew > $skew_limit} { lappend problems [format "skew %.3f ns over %.1f" $skew $skew_limit] }
foreach problem $problems { puts "clock report: FAIL $problem" }
puts "clock report: [expr {[llength $problems] ? "FAILED, [llength $problems] problems" : "within the limits"}]"
exit [expr {[llength $problems] ? 1 : 0}]
