# Asolo-PTB floorplan check
# FPCHECK_DEF=LAYOUT.def openroad -exit scripts/fpcheck.tcl

set def_file $::env(FPCHECK_DEF)
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "fpcheck: PASS $name: $detail"
  } else {
    puts "fpcheck: FAIL $name: $detail"
    incr failures
  }
}

read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
if {![file exists $def_file]} { error "fpcheck: no layout $def_file" }
read_def $def_file
puts "fpcheck: reading $def_file"

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set frozen_width $core_width
set frozen_height $core_height
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set die [$block getDieArea]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]

# macros and cells
set macros {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}

# outline and utilization
puts "fpcheck: outline and utilization"
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
check outline [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}] \
  [format "core %.2f x %.2f um, frozen at %.2f x %.2f" $core_width $core_height $frozen_width $frozen_height]
check core_aspect [expr {$core_width > $core_height && abs($core_width / $core_height - $aspect_ratio) < 0.15}] \
  [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height [expr {$core_width / $core_height}]]
check utilization [expr {$utilization > $target_utilization - 0.10 && $utilization < $target_utilization + 0.03}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2, plan %.0f%%)" [expr {100 * $utilization}] \
  [expr {$core_width * $core_height - $macro_area}] $cell_area [expr {100 * $target_utilization}]]
check cells_placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# find each macro by master and hierarchy
proc find {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} { lappend found $inst }
  }
  return $found
}
proc box {inst} {
  set box [$inst getBBox]
  list [expr {[um [$box xMin]] - $::core_x1}] [expr {[um [$box yMin]] - $::core_y1}] \
    [expr {[um [$box xMax]] - $::core_x1}] [expr {[um [$box yMax]] - $::core_y1}]
}

puts "fpcheck: macros"
set lanes {}
foreach inst $macros {
  if {[regexp $rob_lane_pattern [plain_name $inst] -> lane] && $lane ni $lanes} { lappend lanes $lane }
}
set lanes [lsort -integer $lanes]
set lane_count [llength $lanes]
check macro_count [expr {$lane_count >= 4 && $lane_count <= 6 && [lindex $lanes end] == $lane_count - 1 && \
  [llength $macros] == 2 * $lane_count + 3}] "[llength $macros] macros, lanes $lanes"

# legal: inside the core, on the grid, fixed, no overlaps
set illegal {}
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  lassign [$inst getLocation] x y
  if {$x1 < -1e-6 || $y1 < -1e-6 || $x2 > $core_width + 1e-6 || $y2 > $core_height + 1e-6} { lappend illegal "[plain_name $inst] outside the core" }
  if {$x % 5 || $y % 5} { lappend illegal "[plain_name $inst] off the 5 nm grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[plain_name $inst] is [$inst getPlacementStatus]" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    lassign [box $other] a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { lappend illegal "[plain_name $inst] overlaps [plain_name $other]" }
  }
}
check macro_legal [expr {![llength $illegal]}] [expr {[llength $illegal] ? [join $illegal "; "] : "inside the core, on the grid, fixed, apart"}]

# reorder block: three tile rows of two lanes, low word R0 above the corridor, high word MX below
set problems {}
set reorder_east 0.0
set tiles {}
foreach lane $lanes {
  set prefix "g_lane\\\[?$lane\\\]?\\."
  set low [find $sram_rob "$prefix.*$rob_low_pattern"]
  set high [find $sram_rob "$prefix.*$rob_high_pattern"]
  if {[llength $low] != 1 || [llength $high] != 1} {
    lappend problems "lane $lane has [llength $low] low and [llength $high] high macros"
    continue
  }
  if {[$low getOrient] ne "R0"} { lappend problems "lane $lane low word is [$low getOrient], not R0" }
  if {[$high getOrient] ne "MX"} { lappend problems "lane $lane high word is [$high getOrient], not MX" }
  lassign [box $low] lx1 ly1 lx2 ly2
  lassign [box $high] hx1 hy1 hx2 hy2
  set corridor [expr {$ly1 - $hy2}]
  if {abs($lx1 - $hx1) > 0.01} { lappend problems "lane $lane macros are not stacked" }
  if {$corridor < $corridor_least - 0.01} { lappend problems [format "lane %d corridor %.1f um" $lane $corridor] }
  set reorder_east [expr {max($reorder_east, $lx2, $hx2)}]
  dict set tiles $lane [list $lx1 $hy1 $corridor]
}
foreach {west east} {0 1 2 3 4 5} {
  if {![dict exists $tiles $west] || ![dict exists $tiles $east]} continue
  lassign [dict get $tiles $west] wx wy
  lassign [dict get $tiles $east] ex ey
  if {!($wx < $ex) || abs($wy - $ey) > 0.01} { lappend problems "lanes $west and $east are not one tile row, west to east" }
}
foreach {north south} {0 2 2 4} {
  if {$south >= $lane_count} continue
  if {[dict exists $tiles $north] && [dict exists $tiles $south] && !([lindex [dict get $tiles $north] 1] > [lindex [dict get $tiles $south] 1])} {
    lappend problems "lane $north is not north of lane $south"
  }
}
# The reorder block is two macros wide plus the lane gap, which carries the only north-south routes
# through it and is sized from their count.
set rob_width [expr {[[[ord::get_db] findMaster $sram_rob] getWidth] / $dbu}]
set reorder_most [expr {2 * $rob_width + [tcl::mathfunc::max {*}$lane_gap] + 1.0}]
if {$reorder_east > $reorder_most} { lappend problems [format "reorder block reaches %.1f um east, past %.1f" $reorder_east $reorder_most] }
check reorder_block [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  [format "%d lanes in %d tile rows, west %.1f um, corridors R0 over MX" $lane_count [expr {($lane_count + 1) / 2}] $reorder_east]}]

# south band: descriptor southwest, page buffers southeast face to face
set problems {}
set descriptor [find $sram_page $desc_pattern]
set page0 [find $sram_page $page0_pattern]
set page1 [find $sram_page $page1_pattern]
if {[llength $descriptor] != 1 || [llength $page0] != 1 || [llength $page1] != 1} {
  lappend problems "descriptor, page 0 and page 1 match [llength $descriptor], [llength $page0] and [llength $page1] macros"
  set band_top 0.0
} else {
  lassign [box $descriptor] dx1 dy1 dx2 dy2
  lassign [box $page0] ax1 ay1 ax2 ay2
  lassign [box $page1] bx1 by1 bx2 by2
  if {[$descriptor getOrient] ne "MX"} { lappend problems "descriptor is [$descriptor getOrient], not MX" }
  if {$dx1 > 1.0 || $dy1 > 1.0} { lappend problems "descriptor is not at the southwest corner" }
  set faces [expr {([$page0 getOrient] eq "MX" && [$page1 getOrient] eq "R0" && $by1 > $ay2) || \
    ([$page0 getOrient] eq "R0" && [$page1 getOrient] eq "MX" && $ay1 > $by2)}]
  if {!$faces} { lappend problems "page buffers do not face each other" }
  if {min($ay1, $by1) > 1.0 || $core_width - max($ax2, $bx2) > $east_strip + 1.0} { lappend problems "page buffers are not at the southeast corner" }
  set band_top [expr {max($dy2, $ay2, $by2)}]
  set page_corridor [expr {max($by1 - $ay2, $ay1 - $by2)}]
}
check south_band [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  [format "descriptor MX southwest, page buffers face to face around %.1f um" $page_corridor]}]

# channel between the south band and the reorder block
set reorder_bottom $core_height
foreach inst [find $sram_rob .] { set reorder_bottom [expr {min($reorder_bottom, [lindex [box $inst] 1])}] }
set channel [expr {$reorder_bottom - $band_top}]
set crossing 0
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  if {$y1 < $reorder_bottom && $y2 > $band_top} { incr crossing }
}
check channel [expr {$channel >= 0.9 * $channel_height && !$crossing}] \
  [format "%.1f um full width between the south band and the reorder block, %d macros in it" $channel $crossing]

# halos: no row and no cell within the halo of a macro
puts "fpcheck: keep-outs"
set intruders 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set mbox [$inst getBBox]
    set reach [expr {round(($halo - 0.01) * $dbu)}]
    if {[$rbox xMin] < [$mbox xMax] + $reach && [$mbox xMin] - $reach < [$rbox xMax] && \
        [$rbox yMin] < [$mbox yMax] + $reach && [$mbox yMin] - $reach < [$rbox yMax]} { incr intruders }
  }
}
check halo_rows [expr {$intruders == 0}] "$intruders rows within $halo um of a macro"
set blockages [llength [$block getBlockages]]
check blockages [expr {$blockages >= 1 + ($lane_count + 1) / 2}] "$blockages placement blockages"

# pins
puts "fpcheck: pins"
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}]
      return [list $x $y [[$shape getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {place} {
  lassign $place x y
  if {$x < 1.0} { return west }
  if {$x > $::die_x2 - 1.0} { return east }
  if {$y < 1.0} { return south }
  if {$y > $::die_y2 - 1.0} { return north }
  return inside
}
proc bits {name high low} {
  set result {}
  for {set i $high} {$i >= $low} {incr i -1} { lappend result "$name\[$i\]" }
  return $result
}

set east_order [list rec_valid rec_ready rec_first rec_last {*}[bits rec_data 127 0] tbl_valid tbl_ready \
  {*}[bits tbl_kind 1 0] {*}[bits tbl_data 63 0]]
set problems {}
set last_y 1e9
foreach name $east_order {
  set place [pin_place $name]
  if {![llength $place]} { lappend problems "$name has no pin"; continue }
  if {[edge_of $place] ne "east"} { lappend problems "$name is on the [edge_of $place] edge" }
  if {[lindex $place 1] >= $last_y} { lappend problems "$name is not south of the pin before it" }
  set last_y [lindex $place 1]
}
check east_pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : \
  "[llength $east_order] record and table pins, north to south in order"}]

set south_names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(reg_|scan_|test_mode|rst_reg_n)} [$bterm getName]]} { lappend south_names [$bterm getName] }
}
set problems {}
if {[llength $descriptor] == 1 && [llength $page0] == 1} {
  set south_west [expr {$core_x1 + [lindex [box $descriptor] 2]}]
  set south_east [expr {$core_x1 + min([lindex [box $page0] 0], [lindex [box $page1] 0])}]
} else {
  set south_west 0
  set south_east $die_x2
}
foreach name $south_names {
  set place [pin_place $name]
  if {![llength $place]} { lappend problems "$name has no pin"; continue }
  if {[edge_of $place] ne "south"} { lappend problems "$name is on the [edge_of $place] edge" }
  if {[lindex $place 0] < $south_west || [lindex $place 0] > $south_east} { lappend problems "$name is not between the descriptor and the page buffers" }
}
check south_pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : \
  "[llength $south_names] register port and test pins between the descriptor and the page buffers"}]

set clock [pin_place clk]
set reset [pin_place rst_n]
set corner_distance [expr {[llength $clock] ? hypot([lindex $clock 0], $die_y2 - [lindex $clock 1]) : 1e9}]
set north_corridor {0 0}
set low0 [find $sram_rob {g_lane\[?0\]?\..*} ]
foreach inst $low0 { if {[$inst getOrient] eq "R0"} { set top [lindex [box $inst] 1] } else { set bottom [lindex [box $inst] 3] } }
set in_corridor [expr {[info exists top] && [info exists bottom] && [llength $clock] && \
  [lindex $clock 1] - $core_y1 > $bottom && [lindex $clock 1] - $core_y1 < $top}]
check clock_pin [expr {[llength $clock] && [edge_of $clock] eq "west" && $corner_distance <= 200.0 && $in_corridor}] \
  [format "clk on the [expr {[llength $clock] ? [edge_of $clock] : {missing}}] edge, %.1f um from the northwest corner, in the north corridor: %s" \
  $corner_distance [expr {$in_corridor ? yes : no}]]
check reset_pin [expr {[llength $reset] && [edge_of $reset] eq "west" && abs([lindex $reset 1] - [lindex $clock 1]) < 20.0}] \
  "rst_n beside clk on the west edge"

# layers: signals on Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 empty
puts "fpcheck: layers"
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set problems {}
foreach bterm [$block getBTerms] {
  set place [pin_place [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} { lappend problems "[$bterm getName] pin on [[$shape getTechLayer] getName]" }
      }
    }
  } elseif {[lindex $place 2] ni $allowed} {
    lappend problems "[$bterm getName] pin on [lindex $place 2]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getName] eq "TopMetal2"} { lappend problems "[$net getName] on TopMetal2" }
      }
    }
    continue
  }
}

# Read the routed layers from the DEF text, since the database gives no layer
# for a wire shape in Tcl
set handle [open $def_file]
set in_nets 0
set routed_layers {}
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { break }
  if {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer]} { dict incr routed_layers $layer }
}
close $handle
foreach layer [dict keys $routed_layers] {
  if {$layer ni $allowed} { lappend problems "[dict get $routed_layers $layer] signal segments on $layer" }
}
check layers [expr {![llength $problems] && $signal_layers eq "Metal1-Metal5"}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals $signal_layers, supply pins on TopMetal1, TopMetal2 empty"}]

# scan chains
puts "fpcheck: scan chains"
set scan_masters [dict values $scan_twins]
proc loads {net} { lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} } }
proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}
proc is_buffer {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc clock_root {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set source [driver $net]
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set registers [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $scan_masters} {
    dict set registers $inst [clock_root [$inst findITerm CLK]]
  } elseif {[regexp {^sg13g2_df} $name]} {
    incr plain_flops
  }
}
check scan_flops [expr {$plain_flops == 0 && [dict size $registers] > 0}] "[dict size $registers] scan flops, $plain_flops flops without scan"

# first stages: data from another domain or a port outside the domain, or reset straight from a port
proc first_stage {inst} {
  set root [dict get $::registers $inst]
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [llength [[$reset getNet] getBTerms]]} { return 1 }
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {$port in {rst_n rst_reg_n} || ($root eq "clk" && [string match reg_* $port]) || \
          ($root eq "reg_clk" && [regexp {^(rec_|tbl_)} $port])} { return 1 }
    }
    set source [driver $net]
    if {$source eq ""} continue
    set from [$source getInst]
    if {[dict exists $::registers $from]} {
      if {[dict get $::registers $from] ne $root} { return 1 }
      continue
    }
    if {[[$from getMaster] isBlock]} continue
    foreach input [$from getITerms] { if {[$input isInputSignal]} { lappend queue [$input getNet] } }
  }
  return 0
}

# the next scan input or scan output behind a net, through buffers only (a long link between
# clusters of spare flops can hold a dozen repair buffers)
proc next_hop {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 40 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach load [loads $net] {
        if {[[$load getMTerm] getName] eq "SCD"} { return [list register [$load getInst]] }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach load [loads $net] {
        if {[is_buffer [$load getInst]]} { lappend next [[driver_of_inst [$load getInst]] getNet] }
      }
    }
    set queue $next
  }
  return {none {}}
}

set problems {}
set lengths {}
set seen_registers [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set members {}
  set ends ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    lassign [next_hop $net] kind target
    if {$kind eq "port"} { set ends $target; break }
    if {$kind ne "register"} break
    lappend members $target
    set net [[$target findITerm Q] getNet]
  }
  set domains [lsort -unique [lmap inst $members { dict get $registers $inst }]]
  set want [expr {$chain < $scan_core_chains ? "clk" : "reg_clk"}]
  if {$ends ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at '$ends', not scan_out\[$chain\]" }
  if {$domains ne $want} { lappend problems "chain $chain holds registers on '$domains', not $want" }
  if {[llength $members] && [first_stage [lindex $members end]]} {
    lappend problems "chain $chain ends on a synchronizer's first stage, [plain_name [lindex $members end]]"
  }
  foreach inst $members { dict incr seen_registers $inst }
  lappend lengths [llength $members]
  puts "fpcheck: chain $chain on $want, [llength $members] registers, ends at $ends"
}
set missing [expr {[dict size $registers] - [dict size $seen_registers]}]
set core_lengths [lrange $lengths 0 [expr {$scan_core_chains - 1}]]
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
if {$missing} { lappend problems "$missing scan flops on no chain" }
if {$spread > 1} { lappend problems "core chains differ by $spread registers" }
check scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
  "$scan_chain_count chains, lengths $lengths, none ends on a first stage"}]

# scan enable through buffers only, within the fanout limit
set problems {}
set reached 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set fanout [llength [loads $net]]
  if {$fanout > $scan_fanout} { lappend problems "[$net getName] drives $fanout pins" }
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      lappend queue [[driver_of_inst $inst] getNet]
    } else {
      incr reached
    }
  }
}
set enables 0
foreach inst [dict keys $registers] { incr enables }
check scan_enable [expr {![llength $problems] && $reached >= $enables}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "scan_en reaches $reached enable pins through buffers"}]

puts "fpcheck: [expr {$failures ? "FAILED, $failures checks" : "all checks passed"}]"
exit [expr {$failures ? 1 : 0}]
