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

# track use across each corridor mouth and the south channel, from the routing guides
proc track_use {name x y1 y2} {
  set block [ord::get_db_block]
  set dbu $::dbu
  set cut [expr {round($x * $dbu)}]
  set low [expr {round($y1 * $dbu)}]
  set high [expr {round($y2 * $dbu)}]
  set used {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
      if {[$box yMax] <= $low || [$box yMin] >= $high} continue
      set layer [[$guide getLayer] getName]
      if {[dict exists $seen $layer]} continue
      dict set seen $layer 1
      dict incr used $layer
    }
  }
  foreach layer {Metal1 Metal3 Metal5} {
    set tracks [expr {int(($y2 - $y1) / 0.42)}]
    set count [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
    puts [format "route: %-16s %-6s %4d of %4d tracks, %3.0f%%" $name $layer $count $tracks [expr {100.0 * $count / $tracks}]]
  }
}
# mouths between each tile row's macro pair in the east column, and the channel above the south band
set reorder_east 0.0
set south_top 0.0
set reorder_bottom 1e9
set east_column {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq $sram_rob} {
    set reorder_east [expr {max($reorder_east, [$box xMax] / double($dbu))}]
    set reorder_bottom [expr {min($reorder_bottom, [$box yMin] / double($dbu))}]
    lappend east_column [list [$box xMax] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } elseif {$master eq $sram_page} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set east_x [tcl::mathfunc::max {*}[lmap item $east_column { lindex $item 0 }]]
set east_column [lsort -real -decreasing -index 1 [lmap item $east_column { expr {[lindex $item 0] == $east_x ? $item : [continue]} }]]
set tile_row 0
foreach {low high} $east_column {
  track_use tile_row_${tile_row}_mouth [expr {$reorder_east + 2 * $halo}] [lindex $high 2] [lindex $low 1]
  incr tile_row
}
track_use south_channel [expr {$reorder_east / 2}] $south_top $reorder_bottom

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
