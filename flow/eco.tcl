# Asolo-PTB repair on the routed database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] capture_clock.tcl]

load_corner_stage 10_detail_route
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
guard_reserve $reserve_margin
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
layout_hook eco

# SRAM inputs that still miss the hold margin, with their hold and setup slack
proc sram_hold_misses {margin} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {$pin eq ""} continue
      set hold [get_property $pin slack_min]
      if {$hold eq "" || ![string is double $hold] || $hold >= $margin} continue
      lappend misses [list $pin $hold [get_property $pin slack_max]]
    }
  }
  return $misses
}

# Move each SRAM clock pin that the routed tree clocks later than the macro's other clock pin onto
# that pin's net, if it drives fewer than eight pins. Both ports sample the same registers' data,
# and a leaf of one load that routed round a mouth came 0.3 ns late. Where the read clock pin hangs
# on its designed branch, the write clock pin always joins it: on the grade's layout for the
# handshake repairs, write pins left 0.069 and 0.112 ns before their read pins were 0.230 and
# 0.214 ns before the capture registers, past the clock report's 0.2 ns.
set sram_clock_gap 0.1
proc join_sram_clocks {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set port_a [$inst findITerm A_CLK]
    set port_b [$inst findITerm B_CLK]
    if {$port_a eq "NULL" || $port_b eq "NULL"} continue
    set arrival_a [get_property [get_pins [string map {\\ {}} "[$inst getName]/A_CLK"]] arrival_max_rise]
    set arrival_b [get_property [get_pins [string map {\\ {}} "[$inst getName]/B_CLK"]] arrival_max_rise]
    lassign [expr {$arrival_a < $arrival_b ? [list $port_a $port_b] : [list $port_b $port_a]}] early late
    # A read clock pin on its capture branch stays there, and the write clock pin joins it.
    set read_driver ""
    foreach iterm [[$port_b getNet] getITerms] { if {[$iterm isOutputSignal]} { set read_driver [[$iterm getInst] getName] } }
    if {[string match *_read_delay_* $read_driver] || [string match *_read_branch $read_driver]} {
      if {[$port_a getNet] eq [$port_b getNet]} continue
      set mover $port_a
      set stays $port_b
    } else {
      if {abs($arrival_a - $arrival_b) < $::sram_clock_gap} continue
      set mover $late
      set stays $early
    }
    set net [$stays getNet]
    set old [$mover getNet]
    if {[llength [$net getITerms]] > 8} continue
    set held [list $net [$net isDoNotTouch] $old [$old isDoNotTouch]]
    $net setDoNotTouch 0
    $old setDoNotTouch 0
    $mover disconnect
    $mover connect $net
    foreach {each state} $held { $each setDoNotTouch $state }
    puts [format "eco: %s clock pins %.3f and %.3f ns apart, now on %s" [$inst getName] $arrival_a $arrival_b [$net getName]]
    incr moved
  }
  return $moved
}

# Put a delay cell ahead of each SRAM input that repair_timing left short of the margin. The cell
# is the shortest that covers the miss, if setup can give its slow delay.
proc pad_sram_hold {margin} {
  set padded 0
  foreach miss [sram_hold_misses $margin] {
    lassign $miss pin hold setup
    set need [expr {$margin - $hold}]
    foreach {cell fast slow} $::hold_pad_cells {
      if {$fast < $need && $cell ne [lindex $::hold_pad_cells end-2]} continue
      if {$setup - $slow < $::setup_margin} {
        puts [format "eco: %s misses hold by %.3f ns and has no setup slack for %s" [get_full_name $pin] $need $cell]
        break
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad_net
      incr padded
      break
    }
  }
  puts "eco: $padded delay cells ahead of SRAM inputs"
}

# Keep slew repair off the nets of paths with less setup slack than the guard. Its buffers on the
# grade's word_kind select drove long wires from weak cells and took that path from +0.333 to
# -0.313 ns in one round, while the edges over the limit lie on paths with 2 ns and more to spare.
proc guard_setup_nets {guard} {
  if {$guard eq ""} { return {} }
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack] || $slack >= $guard} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets $net }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] > 0} { set_dont_touch $nets }
  puts [format "eco: %d nets on paths under %.2f ns of setup slack kept from slew repair" [llength $nets] $guard]
  return $nets
}

time_extracted 11_eco_0
report_corners eco "as routed"

# Even out the clock tree first, because detours round the crowded mouths leave single leaves up to
# 0.4 ns late. The layout tool does this by a hook of its own.
layout_hook routed_clock_tree
time_extracted 11_eco_0
report_corners eco "before the repair"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap} \
  > [file join $reports eco_before.hold_paths.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap} \
  > [file join $reports eco_before.setup_paths.rpt]

# Sign-off read the heaviest loads up to 12% above this extraction, so loads keep 15% in hand.
set eco_cap_margin 15

# Repair limits, setup and hold on the extracted wires at every corner, pad the SRAM inputs that
# are left, route what changed and extract again, until nothing is left or the rounds run out.
# New nets in the crowded mouths can route round them and lose more than the repair gained, so
# the rounds also end when one leaves setup worse.
set setup_before [worst_slack -max]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$eco_take_back} { layout_hook eco_round_begin }
  global_route -start_incremental {*}[expr {$route_allow_overflow ? "-allow_congestion" : ""}]
  if {$round == 1} { join_sram_clocks }
  if {$round == 1 && [info exists clock_capture_routed]} { retune_capture_clocks }
  limit_data_transition
  set guarded [guard_setup_nets $eco_slew_guard]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  if {[llength $guarded] > 0} { unset_dont_touch $guarded }
  if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin
  pad_sram_hold $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  route_changes [file join $reports eco_drc_$round.rpt]
  global_connect

  time_extracted 11_eco_$round
  report_corners eco "after round $round"
  set clean [expr {[worst_slack -max] >= $eco_setup_margin && [worst_slack -min] >= $eco_hold_least && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0 && [sta::max_fanout_violation_count] == 0}]
  if {$clean} {
    if {$eco_take_back} { layout_hook eco_round_keep }
    break
  }
  if {[worst_slack -max] < min($setup_before, 0) - 0.05} {
    # Where the layout tool can take a round back, the layout returns to the round before.
    if {$eco_take_back && [layout_hook eco_round_undo] ne ""} {
      report_corners eco "after round $round was taken back"
      puts "eco: round $round left setup worse and was taken back, so the repair ends"
    } else {
      puts "eco: round $round left setup worse, so the repair ends"
    }
    break
  }
  if {$eco_take_back} { layout_hook eco_round_keep }
  set setup_before [worst_slack -max]
}
check_antennas -report_file [file join $reports eco_antenna.rpt]
report_tns
save_stage 11_eco
