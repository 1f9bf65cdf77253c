# Asolo-PTB stepping C metal change
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# stepping B's final database, with every corner
read_corner_views
read_db [setting BASE_LAYOUT]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source [setting CHANGE_POINTS]

# stepping B's timing, to choose among nets that carry the same signal
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_wire_estimates $rc_scale
set_propagated_clock [all_clocks]
foreach corner $corners {
  set base_spef [file rootname [setting BASE_LAYOUT]][expr {$corner eq "typ" ? "" : "_$corner"}].spef
  read_spef -corner $corner $base_spef
}

proc um {value} { expr {$value / double($::dbu)} }
proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} { error "stepping C: no net $name" }
  return $found
}
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { error "stepping C: no instance $name" }
  return $found
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

# Every net whose pins change loses its wires, and the router draws them again.
set touched {}
proc touch {net} {
  if {$net ni $::touched} { lappend ::touched $net }
}

# A spare is free while its inputs are still tied, and a spare tie cell while it drives nothing.
# The scan, clock and reset pins of a spare flop are wired from the start.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
      if {$net ne "NULL" && [loads $net] > 0} { return 0 }
    }
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} continue
    if {$net eq "NULL" || ![regexp {^spare_\d+_tied_} [$net getName]]} { return 0 }
  }
  return 1
}

# nearest free spare of a kind, as the cell and its distance
set used {}
proc nearest_spare {kind anchor} {
  lassign [centre $anchor] x y
  set best ""
  set best_distance 1e18
  foreach candidate [$::block getInsts] {
    if {![regexp "^spare_\\d+_${kind}\$" [$candidate getName]] || $candidate in $::used} continue
    if {![spare_free $candidate]} continue
    lassign [centre $candidate] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
  }
  list $best $best_distance
}

proc spare {kind anchor} {
  lassign [nearest_spare $kind $anchor] best distance
  if {$best eq ""} { error "stepping C: no free spare $kind left" }
  lappend ::used $best
  $best setDoNotTouch 0
  puts [format "stepping C: %-22s %7.1f um from %s" [$best getName] [um $distance] [$anchor getName]]
  return $best
}

# input pin to a net, off the net it had
proc drive {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

# output pin of a spare onto a new net
proc output {inst pin name} {
  set made [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $made
  touch $made
  return $made
}

# Of the nets that carry one signal, take the nearest to a spare with room for a load.
proc tap {names spare} {
  lassign [centre $spare] sx sy
  set best ""
  set best_distance 1e18
  foreach name $names {
    set candidate [net $name]
    if {[loads $candidate] >= 8} continue
    foreach iterm [$candidate getITerms] {
      lassign [centre [$iterm getInst]] x y
      set distance [expr {hypot($x - $sx, $y - $sy)}]
      if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "stepping C: no net of $names has room for a load" }
  puts [format "stepping C: tap %-20s %.1f um from %s" [$best getName] [um $best_distance] [$spare getName]]
  return $best
}

# Hold each pin at its constant from a spare tie cell of that value. A tie cell drives up to eight
# pins, the fanout limit, on a net of its own, and a pin shares one already taken within the reach
# of the spare rule, 100 um, before it takes a new one.
set tie_nets {}
proc hold {inst pin value} {
  set kind [expr {$value ? "tie_high" : "tie_low"}]
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach {tie net} [dict get $::tie_nets $kind] {
    if {[loads $net] >= 8} continue
    lassign [centre $tie] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq "" || [um $best_distance] > 100.0} {
    set tie [spare $kind $inst]
    set best [output $tie [expr {$value ? "L_HI" : "L_LO"}] stepping_c_${kind}_[expr {[llength [dict get $::tie_nets $kind]] / 2}]]
    dict lappend ::tie_nets $kind $tie $best
  }
  drive $inst $pin $best
}
dict set tie_nets tie_high {}
dict set tie_nets tie_low {}

# Keep the routed guides of all other nets.
global_route -start_incremental -allow_congestion

# restore write-back and the split rule's segment term
# Each pin takes the value its net has while no restore is presented, or while a segment is
# active, which removes that term from the lanes' decode state and from the split alone.
foreach point $held_pins {
  lassign $point inst_name pin value net_name
  set target [inst $inst_name]
  set iterm [$target findITerm $pin]
  if {[[$iterm getNet] getName] ne [string map {\\ {}} $net_name] && [[$iterm getNet] getName] ne $net_name} {
    error "stepping C: $inst_name/$pin is on [[$iterm getNet] getName], not $net_name"
  }
  hold $target $pin $value
}
puts "stepping C: [llength $held_pins] pins held on [expr {[llength [dict get $tie_nets tie_high]] / 2}] high and [expr {[llength [dict get $tie_nets tie_low]] / 2}] low spare tie cells"

# ID bit 1
# The read register takes its old input or, in an access to ID, a 1.
set reader [inst $read_register]
set id_gate [spare and_or $reader]
drive $id_gate A1 [tap $access_nets $id_gate]
drive $id_gate A2 [tap $id_nets $id_gate]
drive $id_gate B1 [net $read_net]
set id_read [output $id_gate X stepping_c_id_bit]
set iterm [$reader findITerm D]
touch [$iterm getNet]
$iterm disconnect
$iterm connect $id_read

# split count held back in the cycle after an issue
# The count register takes its old input, or 0 after a cycle that issued a beat, through a
# multiplexer whose selected input is held low.
set counter [inst $count_register]
set count_gate [spare mux2 $counter]
drive $count_gate S [tap $issue_nets $count_gate]
drive $count_gate A0 [net $count_net]
hold $count_gate A1 0
set count_next [output $count_gate X stepping_c_split_count]
set iterm [$counter findITerm D]
touch [$iterm getNet]
$iterm disconnect
$iterm connect $count_next

# fanout limit on every net that gained a load
foreach net $touched {
  if {[loads $net] > 8} { error "stepping C: [$net getName] has [loads $net] loads, over the limit of 8" }
}

# route the changed nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
route_changes [file join $reports stepping_c_drc.rpt]
global_connect
puts "stepping C: [llength $used] spares used, [llength $touched] nets routed again"

# spares left free, by kind
set free {}
foreach candidate [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)$} [$candidate getName] -> kind]} continue
  if {[regexp {^tie\d$} $kind]} continue
  if {![dict exists $free $kind]} { dict set free $kind 0 }
  if {[spare_free $candidate]} { dict incr free $kind }
}
dict for {kind count} $free { puts [format "stepping C: %-10s %3d spares free" $kind $count] }

save_stage final

# The DEF names stepping C's own top, which the database can't rename.
set def_path [file join $results final.def]
set handle [open $def_path r]
set text [read $handle]
close $handle
if {![regsub -line {^DESIGN asolo_ptb(_b)? ;$} $text {DESIGN asolo_ptb_c ;} text]} { error "stepping C: no DESIGN line in $def_path" }
set handle [open $def_path w]
puts -nonewline $handle $text
close $handle

# timing on the extracted wires, which a metal change can only report
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
time_extracted final
foreach corner $corners {
  puts [format "stepping C: %s setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "stepping C: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# slack of every changed net that still carries a signal, through its driver
foreach net $touched {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} continue
  set pin [get_pins -quiet [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {![llength $pin]} continue
  if {[regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
    puts [format "stepping C: net %-28s held constant, %d loads" [$net getName] [loads $net]]
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "stepping C: net %-28s setup %s ns, hold %s ns, %d loads" [$net getName] $setup $hold [loads $net]]
}
report_checks -path_delay max -through [get_nets stepping_c_id_bit] -format full_clock_expanded \
  > [file join $reports stepping_c.setup_paths.rpt]
