# Asolo-PTB global placement
source [file join [file dirname [info script]] settings.tcl]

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

# The target density sits a little above the utilization, so the lanes spread along their corridors.
# Where placement_routability is set, the placer also spreads cells out of regions that its own
# route estimate finds crowded.
global_placement -timing_driven {*}[expr {$placement_routability ? "-routability_driven" : ""}] \
  -density $placement_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
