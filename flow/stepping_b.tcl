# Asolo-PTB stepping B metal change
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# stepping A's final database, with every corner
read_corner_views
read_db [setting BASE_LAYOUT]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source [setting CHANGE_POINTS]

# stepping A's timing, to choose among nets that carry the same signal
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
  if {$found eq "NULL"} { error "stepping B: no net $name" }
  return $found
}
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { error "stepping B: no instance $name" }
  return $found
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every net whose pins change loses its wires, and the router draws them again.
set touched {}
proc touch {net} {
  if {$net ni $::touched} { lappend ::touched $net }
}

# nearest unused spare of a kind
set used {}
proc spare {kind anchor} {
  lassign [centre $anchor] x y
  set best ""
  set best_distance 1e18
  foreach candidate [$::block getInsts] {
    if {![regexp "^spare_\\d+_${kind}\$" [$candidate getName]] || $candidate in $::used} continue
    lassign [centre $candidate] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
  }
  if {$best eq ""} { error "stepping B: no spare $kind left" }
  lappend ::used $best
  $best setDoNotTouch 0
  puts [format "stepping B: %-22s %7.1f um from %s" [$best getName] [um $best_distance] [$anchor getName]]
  return $best
}

# input pin of a spare to a net, off its tie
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

# input pin of a spare held low by a tie net of its own cluster
proc hold_low {inst pin} {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> prefix]} { error "stepping B: [$inst getName] is no spare" }
  set now [[$inst findITerm $pin] getNet]
  if {$now ne "NULL" && [string match ${prefix}_tied_low* [$now getName]]} return
  for {set index 1} {[set low [$::block findNet ${prefix}_tied_low$index]] ne "NULL"} {incr index} {
    if {[llength [$low getITerms]] <= 8} {
      drive $inst $pin $low
      return
    }
  }
  error "stepping B: cluster $prefix has no low tie net with room"
}

# Of the nets that carry one signal, take the nearest to a spare with room for a load and at least the
# reserve of setup slack, or else the one with the most slack.
proc tap {names spare} {
  lassign [centre $spare] sx sy
  set best ""
  set best_score ""
  foreach name $names {
    set candidate [net $name]
    set loads [llength [lmap iterm [$candidate getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads >= 8} continue
    set slack 1e9
    set distance 1e18
    foreach iterm [$candidate getITerms] {
      set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {[llength $pin] && [$iterm isOutputSignal]} {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
      }
      lassign [centre [$iterm getInst]] x y
      set distance [expr {min($distance, hypot($x - $sx, $y - $sy))}]
    }
    set score [expr {$slack >= $::reserve_margin ? [list 1 [expr {-$distance}]] : [list 0 $slack]}]
    if {$best eq "" || [lindex $score 0] > [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
      set best $candidate
      set best_score $score
      set best_slack $slack
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "stepping B: no net of $names has room for a load" }
  puts [format "stepping B: tap %-20s slack %.3f ns, %.1f um from %s" [$best getName] $best_slack [um $best_distance] [$spare getName]]
  return $best
}

# a load moved from its net to another
proc move_load {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Keep the routed guides of all other nets.
global_route -start_incremental -allow_congestion

# filter pass decision
# The decision reaches its gate as an AND of nets that carry it inverted, so one of them is held low
# while either error flag is set, which keeps the row.
if {$pass_polarity ne "inverted"} { error "stepping B: the pass decision is $pass_polarity, and only an inverted one is handled" }
set consumer [inst [lindex $pass_loads 0 0]]
set no_error_gate [spare nor2 $consumer]
drive $no_error_gate A [net $framing_net]
drive $no_error_gate B [net $crc_net]
set no_error [output $no_error_gate Y stepping_b_no_error]
set hold_gate [spare nand2 $consumer]
drive $hold_gate A [net $pass_net]
drive $hold_gate B $no_error
set held [output $hold_gate Y stepping_b_pass_held]
set restore_gate [spare inv $consumer]
drive $restore_gate A $held
set bypassed [output $restore_gate Y stepping_b_pass_inverted]
foreach load $pass_loads {
  move_load [inst [lindex $load 0]] [lindex $load 1] $bypassed
}

# stall flag register
set reader [inst $read_register]
set flag [spare flop $reader]
# The flag's output already feeds the next register of its scan chain.
set flag_net [[$flag findITerm Q] getNet]
if {$flag_net eq "NULL"} { set flag_net [output $flag Q stepping_b_stall_seen] }

# STATUS read of the flag
# The merge sits on the read multiplexer's path, so it takes the gate nearest the register. The
# STATUS decode feeds the other STATUS bits' read paths too, so its one new load sits nearest its
# driver. A multiplexer with one data input held low serves as an AND.
set merge_gate [spare and_or $reader]
set status [net [lindex $status_nets 0]]
set decoder ""
foreach iterm [$status getITerms] { if {[$iterm isOutputSignal]} { set decoder [$iterm getInst] } }
if {$decoder eq ""} { error "stepping B: [$status getName] has no driver" }
set read_gate [spare mux2 $decoder]
drive $read_gate S [tap $access_nets $read_gate]
drive $read_gate A1 [tap $status_nets $read_gate]
hold_low $read_gate A0
set status_read [output $read_gate X stepping_b_status_read]
drive $merge_gate A1 $status_read
drive $merge_gate A2 $flag_net
drive $merge_gate B1 [net $read_net]
move_load $reader D [output $merge_gate X stepping_b_read_bit]

# stall flag
# A write to STATUS is a STATUS access with the write flag set.
set clear_gate [spare mux2 $read_gate]
drive $clear_gate S [net $write_enable_net]
drive $clear_gate A1 $status_read
hold_low $clear_gate A0
set status_write [output $clear_gate X stepping_b_status_write]
set keep_gate [spare nand2 $reader]
drive $keep_gate A $status_write
drive $keep_gate B [net $wdata_net]
set no_clear [output $keep_gate Y stepping_b_no_clear]
set next_gate [spare and_or $reader]
drive $next_gate A1 $flag_net
drive $next_gate A2 $no_clear
drive $next_gate B1 [net $stall_net]
set next [output $next_gate X stepping_b_stall_next]
drive $flag D $next

# The flag takes the core reset from a leaf of the tree that resets the register port, one with room
# for another load within the fanout limit of 8.
set root [net $reset_net]
while 1 {
  set driver ""
  foreach iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
  set root [[$driver findITerm A] getNet]
}
set leaves {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue current]
  set resets 0
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
      lappend queue [[$load findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  set loads [llength [lmap iterm [$current getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  if {$resets && $loads < 8} { lappend leaves $current }
}
lassign [centre $flag] fx fy
set best ""
set best_distance 1e18
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] lx ly
    set distance [expr {hypot($lx - $fx, $ly - $fy)}]
    if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
}
if {$best eq ""} { error "stepping B: no reset leaf has room" }
puts [format "stepping B: flag reset from %s, %.1f um away" [$best getName] [um $best_distance]]
drive $flag RESET_B $best

# fanout limit on every net that gained a load
foreach net $touched {
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  if {$loads > 8} { error "stepping B: [$net getName] has $loads loads, over the limit of 8" }
}

# route the changed nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc [file join $reports stepping_b_drc.rpt] -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -droute_time_limit $route_time_limit -verbose 1
global_connect
puts "stepping B: [llength $used] spares used, [llength $touched] nets routed again"

save_stage final

# The DEF names stepping B's own top, which the database can't rename.
set def_path [file join $results final.def]
set handle [open $def_path r]
set text [read $handle]
close $handle
if {![regsub -line {^DESIGN asolo_ptb ;$} $text {DESIGN asolo_ptb_b ;} text]} { error "stepping B: no DESIGN line in $def_path" }
set handle [open $def_path w]
puts -nonewline $handle $text
close $handle

# timing on the extracted wires, which a metal change can only report
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
time_extracted final
foreach corner $corners {
  puts [format "stepping B: %s setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "stepping B: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_checks -path_delay max -through [get_nets stepping_b_*] -format full_clock_expanded \
  > [file join $reports stepping_b.setup_paths.rpt]
