# Asolo-PTB global placement
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tree_groups.tcl]

load_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Fence each lane's frame layout registers into its own corridor, beside the east end of its macros.
# They load only from the descriptor's restore bus, which reaches every lane, and left free they sat
# on the descriptor in the south band and drew each lane's framing logic after them.
if {$layout_fence_width > 0} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_rob} continue
    if {![regexp $rob_lane_pattern [string map {\\ {}} [$inst getName]] -> lane]} continue
    dict lappend lanes $lane [$inst getBBox]
  }
  set margin [expr {round($layout_fence_margin * $dbu)}]
  set width [expr {round($layout_fence_width * $dbu)}]
  foreach lane [lsort -integer [dict keys $lanes]] {
    lassign [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} [dict get $lanes $lane]] high low
    set x2 [$low xMax]
    set box [list [expr {$x2 - $width}] [expr {[$high yMax] + $margin}] $x2 [expr {[$low yMin] - $margin}]]
    set region [odb::dbRegion_create $block layout_fence_$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region layout_fence_$lane]
    set count 0
    foreach inst [$block getInsts] {
      if {![regexp {^g_lane\[?(\d+)\]?\.u_lane\.(g_)?layout} [string map {\\ {}} [$inst getName]] -> owner]} continue
      if {$owner != $lane} continue
      $group addInst $inst
      incr count
    }
    puts [format "placement: lane %d layout registers, %d cells, fenced in %.1f %.1f %.1f %.1f" $lane $count \
      {*}[lmap value $box { expr {$value / double($dbu)} }]]
  }
}

# Take the loads off the tie cells for placement. Synthesis ties every constant input to one cell of
# each kind (8,621 and 2,679 loads at six lanes), and timing-driven placement buffered those two nets
# into trees of some 2,300 cells that joined every register without a reset, and the SRAMs' mask
# pins, across the die, as if they were wired together. Port buffers keep their tie.
set tie_masters [list [dict get $spare_cells tie_high] [dict get $spare_cells tie_low]]
set tie_loads [dict create]
if {$tie_group_size > 0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_masters} continue
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL"} continue
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {_buf_} [[[$iterm getInst] getMaster] getName]]} { incr kept; continue }
      dict lappend tie_loads $master [list [$iterm getInst] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
    if {$kept == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  dict for {master loads} $tie_loads {
    puts [format "placement: %d loads taken off %s for placement" [llength $loads] $master]
  }
}

# Keep the scan enable unbuffered through placement. Timing-driven placement otherwise buffers its
# 11,054 loads into a tree of some 2,000 cells by where the registers stand midway, which holds
# unrelated registers together for the rest of the run. The scan enable tree is built after
# placement (flow/scan_enable_tree.tcl).
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
if {$hold_scan_enable} { $scan_enable_net setDoNotTouch 1 }

# The target density sits a little above the utilization, so the lanes spread along their corridors.
# Where placement_routability is set, the placer also spreads cells out of regions that its own
# route estimate finds crowded.
global_placement -timing_driven {*}[expr {$placement_routability ? "-routability_driven" : ""}] \
  -density $placement_density -pad_left 1 -pad_right 1

$scan_enable_net setDoNotTouch 0

# Tie the loads again, each tie cell to at most tie_group_size loads that lie together on one side of
# the SRAMs, and placed among them.
if {$tie_group_size > 0} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set db [ord::get_db]
  set index 0
  dict for {master loads} $tie_loads {
    set points {}
    foreach load $loads {
      lassign $load inst pin
      set box [[$inst findITerm $pin] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $load]
    }
    set groups [group_points $points $tie_group_size]
    foreach group $groups {
      lassign [group_centre $group] x y
      set tie [odb::dbInst_create $block [$db findMaster $master] tie_split_$index]
      set net [odb::dbNet_create $block tie_split_${index}_net]
      [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
      foreach point $group {
        lassign [lindex $point 2] inst pin
        [$inst findITerm $pin] connect $net
      }
      $tie setLocation [expr {round($x)}] [expr {round($y)}]
      $tie setPlacementStatus PLACED
      incr index
    }
    puts [format "placement: %d loads of %s on %d tie cells" [llength $loads] $master [llength $groups]]
  }
  global_connect
}

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
