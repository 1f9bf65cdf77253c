# Asolo-PTB floorplan
source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog [setting NETLIST]
link_design $design
read_sdc [setting SDC_FILE]
set_wire_estimates

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

# find the macros by master and hierarchy
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# names as written in the netlist, without the escapes
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc pick {insts pattern what} {
  set found [lmap inst $insts { expr {[regexp $pattern [plain_name $inst]] ? $inst : [continue]} }]
  if {[llength $found] != 1} { error "floorplan: $what matches [llength $found] macros" }
  return [lindex $found 0]
}

set rob_macros [find_macros $sram_rob]
set page_macros [find_macros $sram_page]
set lanes {}
foreach inst $rob_macros {
  if {![regexp $rob_lane_pattern [plain_name $inst] -> lane]} { error "floorplan: no lane in [plain_name $inst]" }
  if {$lane ni $lanes} { lappend lanes $lane }
}
set lanes [lsort -integer $lanes]
puts "floorplan: [llength $rob_macros] reorder macros in lanes $lanes, [llength $page_macros] 256x64 macros"

# macro sizes
set rob_master [[ord::get_db] findMaster $sram_rob]
set page_master [[ord::get_db] findMaster $sram_page]
set rob_width [expr {[$rob_master getWidth] / double($dbu)}]
set rob_height [expr {[$rob_master getHeight] / double($dbu)}]
set page_width [expr {[$page_master getWidth] / double($dbu)}]
set page_height [expr {[$page_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $rob_macros] * $rob_width * $rob_height + [llength $page_macros] * $page_width * $page_height}]

# Corridors as tall as the lanes need, reorder block at the top of the frozen core, and the rest
# above the south band as the channel and its logic band.
set tile_rows [expr {([llength $lanes] + 1) / 2}]
set south_band [snap [expr {2 * $page_height + $page_corridor_height}] $row_height]
set tile_height [snap [expr {2 * $rob_height + $lane_corridor}] $row_height]
set reorder_base [expr {$core_height - $tile_rows * $tile_height - ($tile_rows - 1) * $tile_gap}]
if {$reorder_base - $south_band < $channel_height} {
  error [format "floorplan: the channel is %.2f um, under %.2f" [expr {$reorder_base - $south_band}] $channel_height]
}
puts [format "floorplan: core %.2f x %.2f um, %d tile rows, corridors %.2f um, channel %.2f um" \
  $core_width $core_height $tile_rows [expr {$tile_height - 2 * $rob_height}] [expr {$reorder_base - $south_band}]]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 at %.0f%%" $macro_area $cell_area_frozen \
  [expr {100 * $cell_area_frozen / ($core_width * $core_height - $macro_area)}]]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# place one macro, corner in core coordinates
proc put_macro {inst x y orientation} {
  global margin_x margin_y
  set x [expr {$margin_x + $x}]
  set y [expr {$margin_y + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-3s at %8.2f %8.2f" [plain_name $inst] $orientation $x $y]
}

# Each tile row's lane gap also carries the southbound nets of the rows above it, so lane_gap may
# list one width a tile row, north first.
proc row_gap {tile_row} {
  set gaps $::lane_gap
  lindex $gaps [expr {min($tile_row, [llength $gaps] - 1)}]
}

# reorder block: lanes 0,1 north, 2,3 middle, 4,5 south, west to east
foreach lane $lanes {
  set mine [lmap inst $rob_macros {
    expr {[regexp $rob_lane_pattern [plain_name $inst] -> found] && $found == $lane ? $inst : [continue]}
  }]
  set low [pick $mine $rob_low_pattern "lane $lane low word"]
  set high [pick $mine $rob_high_pattern "lane $lane high word"]
  set tile_row [expr {$lane / 2}]
  set column [expr {$lane % 2}]
  set x [expr {$column * [snap [expr {$rob_width + [row_gap $tile_row]}] $site_width]}]
  set y [expr {$reorder_base + ($tile_rows - 1 - $tile_row) * ($tile_height + $tile_gap)}]
  put_macro $high $x $y MX
  put_macro $low $x [expr {$y + $tile_height - $rob_height}] R0
}
set reorder_width 0.0
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  set width [expr {[snap [expr {$rob_width + [row_gap $tile_row]}] $site_width] + $rob_width}]
  set reorder_width [expr {max($reorder_width, $width)}]
}

# south band: descriptor southwest, page buffers southeast around their corridor
set descriptor [pick $page_macros $desc_pattern descriptor]
set page0 [pick $page_macros $page0_pattern "page buffer 0"]
set page1 [pick $page_macros $page1_pattern "page buffer 1"]
set page_x [expr {$core_width - $east_strip - [snap $page_width $site_width]}]
put_macro $descriptor 0 0 MX
put_macro $page0 $page_x 0 MX
put_macro $page1 $page_x [expr {$south_band - $page_height}] R0

# rows around the macros, with the halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# Cut the rows under a box in database units down to the whole sites outside it. Rows under a
# blockage carry no cell but get rails, and the power grid drops a via stack from every TopMetal1
# strap to each rail: in the lane gap two such columns took 19 of the 370 vertical tracks between
# the high-word macros.
proc cut_rows_under {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 ? $row : [continue]}
  }]
  foreach row $rows {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    set west [expr {($x1 - $x) / $step}]
    if {$west > 0} { odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step }
    set east [expr {($x2 - $x + $step - 1) / $step}]
    if {$east < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $step}] $y $orient HORIZONTAL [expr {$count - $east}] $step
    }
  }
  return [llength $rows]
}

# blockages where no cells belong, without rows under them
proc block_area {x1 y1 x2 y2} {
  global margin_x margin_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [lmap value [list $x1 $y1 $x2 $y2] margin [list $margin_x $margin_y $margin_x $margin_y] {
    expr {round(($margin + $value) * $dbu)}
  }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  set cut [cut_rows_under {*}$box]
  puts [format "floorplan: placement blockage %.2f %.2f %.2f %.2f, %d rows cut" $x1 $y1 $x2 $y2 $cut]
  return $blockage
}
# between the two lanes of each tile row, one blockage where every row has the same gap
if {[llength $lane_gap] == 1} {
  block_area $rob_width $reorder_base [expr {$reorder_width - $rob_width}] $core_height
} else {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set bottom [expr {$reorder_base + ($tile_rows - 1 - $tile_row) * ($tile_height + $tile_gap)}]
    set top [expr {$tile_row == 0 ? $core_height : $bottom + $tile_height + $tile_gap}]
    block_area $rob_width $bottom [snap [expr {$rob_width + [row_gap $tile_row]}] $site_width] $top
  }
}
# between tile rows, where the macros stand back to back
for {set tile_row 0} {$tile_row < $tile_rows - 1} {incr tile_row} {
  set top [expr {$reorder_base + ($tile_rows - 1 - $tile_row) * ($tile_height + $tile_gap)}]
  block_area 0 [expr {$top - $tile_gap}] $reorder_width $top
}
# east of the page buffers, kept for the table pins' wires
block_area [expr {$core_width - $east_strip}] 0 $core_width $south_band

# pins
set pin_depth 1.0
proc put_pin {name layer x y} {
  if {$layer eq "Metal3"} { set size {1.0 0.2} } else { set size {0.2 1.0} }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

# record and table ports on the east edge, north to south
set record_pins [list rec_valid rec_ready rec_first rec_last {*}[bus rec_data 127 0]]
set table_pins [list tbl_valid tbl_ready {*}[bus tbl_kind 1 0] {*}[bus tbl_data 63 0]]
set record_top [expr {$margin_y + $core_height - 40.0}]
set record_bottom [expr {$margin_y + $reorder_base + $tile_height}]
set table_top [expr {$margin_y + $reorder_base + 0.8 * $tile_height}]
set table_bottom [expr {$margin_y + $south_band + 10.0}]
set east [expr {$die_width}]
foreach {pins top bottom} [list $record_pins $record_top $record_bottom $table_pins $table_top $table_bottom] {
  set step [expr {($top - $bottom) / ([llength $pins] - 1)}]
  set y $top
  foreach pin $pins {
    put_pin $pin Metal3 $east [expr {round($y / 0.42) * 0.42}]
    set y [expr {$y - $step}]
  }
}

# core clock and reset on the west edge, in the north corridor just below its low-word macros
set clock_y [expr {$margin_y + $core_height - $rob_height - 15.0}]
put_pin clk Metal3 0 [expr {round($clock_y / 0.42) * 0.42}]
put_pin rst_n Metal3 0 [expr {round(($clock_y - 8.0) / 0.42) * 0.42}]

# register port and test pins on the south edge, between the descriptor and the page buffers
set south_pins [list reg_clk rst_reg_n reg_req reg_we {*}[bus reg_addr 9 0] {*}[bus reg_wdata 31 0] \
  reg_ack {*}[bus reg_rdata 31 0] scan_en test_mode {*}[bus scan_in 7 0] {*}[bus scan_out 7 0]]
set west_end [expr {$margin_x + $page_width + 20.0}]
set east_end [expr {$margin_x + $page_x - 20.0}]
set step [expr {($east_end - $west_end) / ([llength $south_pins] - 1)}]
set x $west_end
foreach pin $south_pins {
  put_pin $pin Metal2 [expr {round($x / 0.48) * 0.48}] 0
  set x [expr {$x + $step}]
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] has no pin" }
}

# routing layers
set_routing_layers -signal $signal_layers

report_design_area
save_stage 1_floorplan
