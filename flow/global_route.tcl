# Asolo-PTB global route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 8_cts
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use
layout_hook global_route

# Route on Metal2 to Metal5 and keep Metal2 and Metal3 loose, where the cells' pins crowd.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A route with overflow goes on only where the settings allow it, to land a layout that is known to be dirty.
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose \
  {*}[expr {$route_allow_overflow ? "-allow_congestion" : ""}]

# track use across a cut through the routing guides: a vertical cut at x counts the horizontal
# layers between y1 and y2, a horizontal cut at y the vertical layers between x1 and x2
proc track_use {name direction at from to} {
  set block [ord::get_db_block]
  set dbu $::dbu
  set cut [expr {round($at * $dbu)}]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set used {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$direction eq "vertical"} {
        if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
        if {[$box yMax] <= $low || [$box yMin] >= $high} continue
      } else {
        if {[$box yMin] >= $cut || [$box yMax] <= $cut} continue
        if {[$box xMax] <= $low || [$box xMin] >= $high} continue
      }
      set layer [[$guide getLayer] getName]
      if {[dict exists $seen $layer]} continue
      dict set seen $layer 1
      dict incr used $layer
    }
  }
  set layers [expr {$direction eq "vertical" ? {Metal3 Metal5} : {Metal2 Metal4}}]
  set pitch [expr {$direction eq "vertical" ? 0.42 : 0.48}]
  foreach layer $layers {
    set tracks [expr {int(($to - $from) / $pitch)}]
    set count [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
    puts [format "route: %-16s %-6s %4d of %4d tracks, %3.0f%%" $name $layer $count $tracks [expr {100.0 * $count / $tracks}]]
  }
}

# Measure each tile row's corridor mouth east of its east lane, and its lane gap across the row's
# middle, which carries the southbound nets of the rows above too; then the channel above the south
# band.
set south_top 0.0
set reorder_bottom 1e9
set reorder_east 0.0
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq $sram_rob} {
    set reorder_bottom [expr {min($reorder_bottom, [$box yMin] / double($dbu))}]
    set reorder_east [expr {max($reorder_east, [$box xMax] / double($dbu))}]
    if {![regexp $rob_lane_pattern [string map {\\ {}} [$inst getName]] -> lane]} continue
    dict lappend rows [expr {$lane / 2}] [list [expr {$lane % 2}] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  } elseif {$master eq $sram_page} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
foreach tile_row [lsort -integer [dict keys $rows]] {
  set west_east 0.0
  set east_west 1e12
  set east_east 0.0
  set bottom 1e12
  set top 0.0
  set corridor_low 1e12
  set corridor_high 0.0
  foreach macro [dict get $rows $tile_row] {
    lassign $macro column x1 x2 y1 y2
    if {$column == 0} { set west_east [expr {max($west_east, $x2)}] }
    if {$column == 1} { set east_west [expr {min($east_west, $x1)}]; set east_east [expr {max($east_east, $x2)}] }
    set bottom [expr {min($bottom, $y1)}]
    set top [expr {max($top, $y2)}]
  }
  foreach macro [dict get $rows $tile_row] {
    lassign $macro column x1 x2 y1 y2
    if {$y1 > ($bottom + $top) / 2} { set corridor_high [expr {max($corridor_high, $y1)}] } else { set corridor_low [expr {min($corridor_low, $y2)}] }
  }
  set corridor_low [expr {$corridor_low > 1e11 ? $bottom : $corridor_low}]
  if {$east_east > 0} {
    track_use tile_row_${tile_row}_mouth vertical [expr {$east_east / double($dbu) + 2 * $halo}] \
      [expr {$corridor_low / double($dbu)}] [expr {$corridor_high / double($dbu)}]
    track_use tile_row_${tile_row}_gap horizontal [expr {($bottom + $top) / 2.0 / $dbu}] \
      [expr {$west_east / double($dbu)}] [expr {$east_west / double($dbu)}]
  }
}
track_use south_channel vertical [expr {$reorder_east / 2}] $south_top $reorder_bottom

# Repair design rules, setup and hold on the global routes, then the antennas. Detours round the
# crowded mouths cost up to 3 ns of setup, which the estimates on these routes show as extraction
# does, so setup is repaired here and not left to the routed database.
estimate_parasitics -global_routing
report_corners route "at global route before the repair"
guard_sram_hold $sram_hold_margin
guard_reserve $reserve_margin
limit_data_transition
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental {*}[expr {$route_allow_overflow ? "-allow_congestion" : ""}]
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners route "at global route"
report_tns
save_stage 9_global_route
