# Asolo-PTB clock tree
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 7_spares
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
layout_hook clock_tree

proc um {value} { expr {$value / double($::dbu)} }
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows without hard blockages or fixed cells (the spares), for the trunk's cells
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient]]
}

# nearest legal spot for a cell of this width, on the site grid: in each row the spot nearest to x,
# or else the nearest one beside a blockage that covers it
proc legal_spot {x y width} {
  set best ""
  set best_distance 1e9
  foreach row $::rows {
    lassign $row x1 y1 x2 orient
    set in_row [lmap blockage $::blockages {
      lassign $blockage bx1 by1 bx2 by2
      expr {$y1 < $by2 && $y1 + 3.78 > $by1 && $bx1 < $x2 && $bx2 > $x1 ? $blockage : [continue]}
    }]
    set candidates [list $x]
    foreach blockage $in_row {
      lassign $blockage bx1 by1 bx2 by2
      lappend candidates [expr {$bx2 + 0.48}] [expr {$bx1 - $width - 0.48}]
    }
    foreach candidate $candidates {
      set spot_x [expr {$x1 + round((min(max($candidate, $x1), $x2 - $width) - $x1) / 0.48) * 0.48}]
      if {$spot_x < $x1 || $spot_x + $width > $x2} continue
      set blocked 0
      foreach blockage $in_row {
        lassign $blockage bx1 by1 bx2 by2
        if {$spot_x < $bx2 && $spot_x + $width > $bx1} { set blocked 1; break }
      }
      if {$blocked} continue
      set distance [expr {hypot($spot_x + $width / 2 - $x, $y1 + 1.89 - $y)}]
      if {$distance < $best_distance} { set best [list $spot_x $y1 $orient]; set best_distance $distance }
    }
  }
  return $best
}

# register mass of the core clock: the middle of its sinks
set clock_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set sum_x 0.0
set sum_y 0.0
foreach sink $sinks {
  lassign [centre [$sink getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set root_x [expr {$sum_x / [llength $sinks]}]
set root_y [expr {$sum_y / [llength $sinks]}]
puts [format "clock tree: %d sinks on clk, their middle at %.1f %.1f" [llength $sinks] $root_x $root_y]

# Lead the trunk east along the north corridor from the clock pin, down the spine east of the reorder
# block and west again to the root, because no cell can stand over a macro.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [um [$pin_box xMax]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set reorder_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_rob} {
    set reorder_east [expr {max($reorder_east, [um [[$inst getBBox] xMax]])}]
  }
}
set turn_x [expr {$reorder_east + $halo + $clock_trunk_inset}]

# Where clock_root_row names a tile row, the root stands at the west edge of the spine in the mouth
# of that row's corridor, so the westmost sinks are not reached out and back across the reorder
# block from a root in the spine's middle.
if {$clock_root_row ne ""} {
  set low_bottom 1e9
  set high_top 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_rob} continue
    if {![regexp $rob_lane_pattern [string map {\\ {}} [$inst getName]] -> lane] || $lane / 2 != $clock_root_row} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set low_bottom [expr {min($low_bottom, [um [$box yMin]])}]
    } else {
      set high_top [expr {max($high_top, [um [$box yMax]])}]
    }
  }
  if {$low_bottom > 1e8 || $high_top == 0.0} { error "clock tree: no corridor found in tile row $clock_root_row" }
  set root_x $turn_x
  set root_y [expr {($low_bottom + $high_top) / 2}]
  puts [format "clock tree: root in the mouth of tile row %d's corridor at %.1f %.1f" $clock_root_row $root_x $root_y]
}

# Where clock_trunk_gap is set, the trunk turns south at the middle of the lane gap instead, and the
# root stands beside the gap in that corridor, next to the middle of the sinks. No cell stands in the
# gap, so the trunk crosses the macro rows there on its wires alone.
if {$clock_trunk_gap} {
  set west_x 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_rob} { set west_x [expr {min($west_x, [um [[$inst getBBox] xMin]])}] }
  }
  set gap_x1 0.0
  set gap_x2 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_rob} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] == $west_x} {
      set gap_x1 [expr {max($gap_x1, [um [$box xMax]])}]
    } else {
      set gap_x2 [expr {min($gap_x2, [um [$box xMin]])}]
    }
  }
  set turn_x [expr {($gap_x1 + $gap_x2) / 2}]
  set root_x $turn_x
  puts [format "clock tree: trunk down the lane gap at %.1f, root at %.1f %.1f" $turn_x $root_x $root_y]
}
set root [legal_spot $root_x $root_y 0]
set root_y [expr {[lindex $root 1] + 1.89}]
set path [list [list [expr {$pin_x + $clock_trunk_inset}] $pin_y] [list $turn_x $pin_y] [list $turn_x $root_y]]
if {abs($root_x - $turn_x) > 1.0} { lappend path [list $root_x $root_y] }

# trunk buffers every step along the path, the last one at the root
set spots [list [lindex $path 0]]
set carried 0.0
for {set leg 1} {$leg < [llength $path]} {incr leg} {
  lassign [lindex $path [expr {$leg - 1}]] x1 y1
  lassign [lindex $path $leg] x2 y2
  set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
  set along [expr {$clock_trunk_step - $carried}]
  while {$along < $length} {
    lappend spots [list [expr {$x1 + ($x2 - $x1) * $along / $length}] [expr {$y1 + ($y2 - $y1) * $along / $length}]]
    set along [expr {$along + $clock_trunk_step}]
  }
  set carried [expr {$length - ($along - $clock_trunk_step)}]
}
if {$carried < $clock_trunk_step / 2} { set spots [lrange $spots 0 end-1] }
lappend spots [lindex $path end]

set trunk_master [$db findMaster $clock_trunk_cell]
set width [um [$trunk_master getWidth]]
set driver $clock_net
set trunk {}
set index 0
foreach spot $spots {
  lassign [legal_spot {*}$spot $width] x y orient
  set name [expr {$index == [llength $spots] - 1 ? "clk_root_buffer" : "clk_trunk_$index"}]
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $driver
  set driver [odb::dbNet_create $block [expr {$name eq "clk_root_buffer" ? "clk_root" : "${name}_out"}]]
  [$inst findITerm X] connect $driver
  lappend trunk $inst
  puts [format "clock tree: %-16s at %7.1f %7.1f" $name $x $y]
  incr index
}
set root_net $driver

# Every sink of clk goes onto the root, the clock gates too. Each gate drives its few registers
# directly, and the tree builder balances the time through the gate against the rest.
foreach sink $sinks {
  $sink disconnect
  $sink connect $root_net
}

# Where the read clocks are designed, each reorder macro and its capture gate copies hang on a
# branch buffer of their own.
source [file join [file dirname [info script]] read_clocks.tcl]
set read_macros {}
if {$clock_read_gap ne ""} {
  set read_macros [build_read_branches $root_net $clock_read_branch_cell]
}

# trees below the root and on the register clock
set tree_nets [list [$root_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
puts "clock tree: trees on [join $tree_nets {, }]"

global_connect
detailed_placement
foreach inst $trunk { $inst setDoNotTouch 1 }
foreach inst $trunk {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne $root_net} { [$iterm getNet] setDoNotTouch 1 }
  }
}
[$block findNet clk] setDoNotTouch 1

estimate_parasitics -placement
# The tree counts the time through each clock gate. No tree waits for another to spare hold cells,
# because that waiting pushed the gated registers 0.5 ns late. The SRAMs' views give no insertion
# delay, so their clock pins are balanced at the pin.
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $clock_tree_cluster -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_tree_diameter -buf_list $clock_tree_cells -apply_ndr none -no_tree_balance
set_propagated_clock [all_clocks]
repair_clock_tree -max_skew $clock_max_skew
estimate_parasitics -placement
if {[llength $read_macros]} {
  lift_read_branches $read_macros $clock_read_lift $clock_tree_cluster
  align_read_clocks $read_macros $clock_read_gap $clock_read_tolerance $clock_capture_step $clock_read_cells
  detailed_placement
  estimate_parasitics -placement
  check_read_clock_limits $read_macros 3.0 0.6
}

# Delay each SRAM clock pin behind a clock gate that comes early against the registers that capture
# its read data. The tree builder counted too much time through the page buffers' gate, so their
# clock pins came 0.16 ns early at this stage and 0.21 ns early once routed.
proc pin_arrival {iterm} {
  get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] arrival_max_rise
}
proc capture_arrival {macro} {
  set arrivals {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL"} { lappend arrivals [pin_arrival $clock] }
    }
  }
  if {![llength $arrivals]} { return "" }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}
set delay_master [$db findMaster $clock_macro_delay_cell]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro findITerm A_CLK]
  if {[$macro findITerm B_CLK] ne "NULL"} continue
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![string match *_drive_* [$driver getName]]} continue
  set target [capture_arrival $macro]
  if {$target eq ""} { error "clock tree: no capture register found for [$macro getName]" }
  set gap [expr {[pin_arrival $clock_pin] - $target}]
  set added 0
  while {$gap < -$clock_macro_align && $added < 3} {
    set box [$clock_pin getBBox]
    set delay [odb::dbInst_create $block $delay_master "[$macro getName]_clock_delay_$added"]
    set net [odb::dbNet_create $block "[$delay getName]_net"]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$delay findITerm X] connect $net
    $delay setLocation [$box xMin] [expr {[$box yMin] - 2 * [[$delay getMaster] getHeight]}]
    $delay setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    set gap [expr {[pin_arrival $clock_pin] - $target}]
  }
  puts [format "clock tree: %s clock pin %+.3f ns from its capture registers, %d delay cells" [$macro getName] $gap $added]
}
detailed_placement
estimate_parasitics -placement

# Delay the capture gates of each reorder macro until the mean clock arrival of its capture
# registers comes between clock_capture_lead and clock_capture_lead_max after the macro's clock pin.
# The tree builder hung each macro on a leaf of its own, parted from its capture gates at the root's
# first level, so with the derates on both whole clock paths a read lost up to 0.39 ns to the clock.
# The capture registers' outputs have the whole next cycle to reach the head registers. The ceiling
# keeps each macro inside the 0.2 ns that the clock report allows once routing has moved the arrivals
# by up to 0.08 ns.
proc read_registers {macro} {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      } elseif {[regexp {_buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  lsort -unique $registers
}
proc clock_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set cell [[$driver getMaster] getName]
    if {[regexp {lgcp} $cell]} { return $driver }
    if {![regexp {_buf_} $cell]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}
proc capture_lead {macro} {
  set arrivals [lmap register [dict get $::capture_registers $macro] { pin_arrival [$register findITerm CLK] }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [pin_arrival [$macro findITerm B_CLK]]}
}
if {$clock_capture_lead ne ""} {
  # capture registers of each reorder macro, and the gate copies that clock them
  set capture_registers [dict create]
  set copy_macros [dict create]
  set copy_share [dict create]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_rob} continue
    set registers [read_registers $macro]
    dict set capture_registers $macro $registers
    foreach register $registers {
      set gate [clock_gate_of $register]
      if {$gate eq ""} { error "clock tree: no clock gate found for [$register getName]" }
      dict set copy_macros $gate $macro 1
      dict incr copy_share "$gate $macro"
    }
  }

  # A delay cell moves a macro's mean by its delay times the share of the macro's registers behind
  # the copy. Add cells round by round where no macro that the copy serves would pass the ceiling.
  set step $clock_capture_step
  set added [dict create]
  for {set round 0} {$round < $clock_capture_cells} {incr round} {
    set lead [dict map {macro registers} $capture_registers { capture_lead $macro }]
    set inserted {}
    foreach gate [dict keys $copy_macros] {
      set short 0
      set room 1
      foreach macro [dict keys [dict get $copy_macros $gate]] {
        set move [expr {$step * [dict get $copy_share "$gate $macro"] / double([llength [dict get $capture_registers $macro]])}]
        if {[dict get $lead $macro] < $clock_capture_lead} { set short 1 }
        if {[dict get $lead $macro] + $move > $clock_capture_lead_max} { set room 0 }
      }
      if {!$short || !$room} continue
      foreach macro [dict keys [dict get $copy_macros $gate]] {
        dict set lead $macro [expr {[dict get $lead $macro] + $step * [dict get $copy_share "$gate $macro"] / double([llength [dict get $capture_registers $macro]])}]
      }
      set clock_pin [$gate findITerm CLK]
      set box [$clock_pin getBBox]
      set delay [odb::dbInst_create $block $delay_master "[$gate getName]_capture_delay_$round"]
      set net [odb::dbNet_create $block "[$delay getName]_net"]
      $net setSigType CLOCK
      [$delay findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$delay findITerm X] connect $net
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      lappend inserted $delay
      dict incr added $gate
    }
    if {![llength $inserted]} break
    detailed_placement
    estimate_parasitics -placement
  }

  # keep the delay cells and their nets out of later repairs
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match *_capture_delay_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr cells
  }
  set leads [lmap macro [dict keys $capture_registers] { capture_lead $macro }]
  puts [format "clock tree: %d delay cells on %d of %d capture gate copies, capture registers %+.3f to %+.3f ns after their macros" \
    $cells [dict size $added] [dict size $copy_macros] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Port budgets follow the mean clock arrival once the tree stands, so read the constraints again.
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -corner $corner -digits 3
}
report_worst_slack -max
report_worst_slack -min

# repairs at every corner: design rules, setup, then hold with margin for the SRAM inputs
guard_sram_hold $sram_hold_margin
guard_reserve $reserve_margin
layout_hook repair
limit_data_transition
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner $corners {
  puts [format "clock tree: %s setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 8_cts
