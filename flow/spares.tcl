# Asolo-PTB spare cells
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

load_stage 6_detail_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# rows by height, with the hard blockages cut out
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc cut_segment {x1 x2 y1 y2} {
  set pieces [list [list $x1 $x2]]
  foreach blockage $::blockages {
    lassign $blockage bx1 by1 bx2 by2
    if {$by2 <= $y1 || $by1 >= $y2} continue
    set next {}
    foreach piece $pieces {
      lassign $piece px1 px2
      if {$bx2 <= $px1 || $bx1 >= $px2} { lappend next $piece; continue }
      if {$bx1 > $px1} { lappend next [list $px1 $bx1] }
      if {$bx2 < $px2} { lappend next [list $bx2 $px2] }
    }
    set pieces $next
  }
  return $pieces
}

set row_segments {}
set row_orient {}
set site_width 0.48
set row_height 3.78
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [$box yMin]]
  set key [format %.2f $y]
  foreach piece [cut_segment [um [$box xMin]] [um [$box xMax]] $y [expr {$y + $row_height}]] {
    dict lappend row_segments $key $piece
  }
  dict set row_orient $key [$row getOrient]
}
set row_keys [lsort -real [dict keys $row_segments]]
set row_count [llength $row_keys]

# The cluster spans three rows: the flop in the middle one, the gates and spare ties centred in the
# rows above and below, and the tie cells for their inputs at the ends. The narrower the cluster,
# the closer each spare sits to the cluster's centre, which the covering below measures from.
set cluster_rows 3
set cluster_width 17.28
set cluster_masters {}
foreach {kind name} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no cell $name" }
  dict set cluster_masters $kind $master
}

# Tie the gates' inputs and the flop's D and RESET_B through tie cells of the cluster's own, so the
# spare tie cells stay free.
set tie_high [$db findMaster sg13g2_tiehi]
set tie_low [$db findMaster sg13g2_tielo]
set inputs 0
foreach {kind master} $cluster_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {$kind eq "flop" && [$mterm getName] ni {D RESET_B}} continue
    incr inputs
  }
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

proc width_of {master} { um [$master getWidth] }

# rows of the cluster, widest cells first into the emptier outer row
set row_kinds [dict create 0 {} 1 flop 2 {}]
set row_widths [dict create 0 0.0 1 [width_of [dict get $cluster_masters flop]] 2 0.0]
set others [lmap {kind master} $cluster_masters { expr {$kind eq "flop" ? [continue] : [list $kind [width_of $master]]} }]
foreach item [lsort -real -decreasing -index 1 $others] {
  lassign $item kind width
  set row [expr {[dict get $row_widths 0] <= [dict get $row_widths 2] ? 0 : 2}]
  dict lappend row_kinds $row $kind
  dict set row_widths $row [expr {[dict get $row_widths $row] + $width}]
}

# offsets of each cell in the cluster, in um from its southwest corner, as {kind master row x}
set cluster_cells {}
set cluster_area 0.0
set spread 0.0
foreach row {0 1 2} {
  set run [dict get $row_widths $row]
  set x [expr {floor(($cluster_width - $run) / 2 / $site_width + 1e-6) * $site_width}]
  set left $x
  foreach kind [dict get $row_kinds $row] {
    set master [dict get $cluster_masters $kind]
    lappend cluster_cells [list $kind $master $row $x]
    set dx [expr {$x + [width_of $master] / 2 - $cluster_width / 2}]
    set dy [expr {($row - 1) * $row_height}]
    set spread [expr {max($spread, hypot($dx, $dy))}]
    set x [expr {$x + [width_of $master]}]
  }
  dict set row_widths $row [list $left $x]
}
for {set tie 0} {$tie < $tie_count} {incr tie} {
  set master [expr {$tie == 0 ? $tie_high : $tie_low}]
  set width [width_of $master]
  set row [expr {$tie % 2 ? 2 : 0}]
  lassign [dict get $row_widths $row] left right
  if {$right + $width <= $cluster_width + 0.01} {
    lappend cluster_cells [list "tie$tie" $master $row $right]
    dict set row_widths $row [list $left [expr {$right + $width}]]
  } elseif {$left - $width >= -0.01} {
    lappend cluster_cells [list "tie$tie" $master $row [expr {$left - $width}]]
    dict set row_widths $row [list [expr {$left - $width}] $right]
  } else {
    error "spares: tie cell $tie does not fit in a cluster $cluster_width um wide"
  }
}
foreach cell $cluster_cells {
  set master [lindex $cell 1]
  set cluster_area [expr {$cluster_area + [width_of $master] * [um [$master getHeight]]}]
}

# Every point of a row lies within half a point step of a row point, and every spare within the
# spread of its cluster's centre, so a row point within the aim of a centre keeps each spare type
# within the reach.
set aim [expr {$spare_reach - $spread - $spare_point_step / 2}]
puts [format "spares: cluster %.2f um by %d rows, spares within %.1f um of its centre, aim %.1f um" \
  $cluster_width $cluster_rows $spread $aim]

proc fits {row_index x} {
  if {$row_index < 0 || $row_index + $::cluster_rows > $::row_count} { return 0 }
  set first [lindex $::row_keys $row_index]
  for {set offset 0} {$offset < $::cluster_rows} {incr offset} {
    set key [lindex $::row_keys [expr {$row_index + $offset}]]
    if {abs($key - $first - $offset * $::row_height) > 0.01} { return 0 }
    set inside 0
    foreach piece [dict get $::row_segments $key] {
      lassign $piece x1 x2
      if {$x >= $x1 && $x + $::cluster_width <= $x2} { set inside 1; break }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

# places a cluster can take, on a 10 um step, bucketed by 40 um
set step $spare_step
set bucket 40.0
set places {}
for {set index 0} {$index < $row_count} {incr index} {
  set y [lindex $row_keys $index]
  foreach piece [dict get $row_segments $y] {
    lassign $piece x1 x2
    for {set x [expr {ceil($x1 / $step) * $step}]} {$x + $cluster_width <= $x2} {set x [expr {$x + $step}]} {
      set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
      if {[fits $index $x]} {
        dict lappend places [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] [list $index $x]
      }
    }
  }
}

proc cluster_centre {place} {
  lassign $place index x
  list [expr {$x + $::cluster_width / 2}] [expr {[lindex $::row_keys $index] + 1.5 * $::row_height}]
}

proc nearest_place {x y} {
  set best ""
  set best_distance 1e9
  set bx [expr {int($x / $::bucket)}]
  set by [expr {int($y / $::bucket)}]
  for {set reach 0} {$reach < 8 && $best eq ""} {incr reach} {
    for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
      for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
        if {![dict exists $::places [list $i $j]]} continue
        foreach place [dict get $::places [list $i $j]] {
          lassign [cluster_centre $place] cx cy
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$distance < $best_distance} { set best $place; set best_distance $distance }
        }
      }
    }
  }
  return $best
}

# row points to cover, every 10 um along the middle of each row
set points {}
foreach y $row_keys {
  foreach piece [dict get $row_segments $y] {
    lassign $piece x1 x2
    for {set x $x1} {$x < $x2} {set x [expr {$x + $spare_point_step}]} { lappend points [list $x [expr {$y + $row_height / 2}]] }
    lappend points [list $x2 [expr {$y + $row_height / 2}]]
  }
}

# Lines of clusters for a band of the given height: the staggered lattice with the fewest clusters
# per length that still covers the band, as {lines spacing edge pitch}. The lines sit at the edge
# distance inside the band and the pitch apart, and the clusters on a line at the spacing, every
# other line shifted by half of it. The spacing is the widest for which the point midway between
# two lines and two clusters stays within the aim.
proc lattice_plan {height aim} {
  set best {}
  for {set lines 1} {$lines <= 12} {incr lines} {
    set found {}
    for {set half 0.5} {$half < $aim} {set half [expr {$half + 0.5}]} {
      set edge [expr {sqrt($aim * $aim - $half * $half)}]
      set pitch 0.0
      if {$lines == 1} {
        set covered [expr {$height <= 2 * $edge}]
      } else {
        set pitch [expr {($height - 2 * $edge) / ($lines - 1)}]
        set covered [expr {$pitch > 0 && $half * $half <= $pitch * (2 * $aim - $pitch)}]
      }
      if {$covered} { set found [list $lines [expr {2 * $half}] $edge $pitch] }
    }
    if {$found eq ""} continue
    if {$best eq "" || $lines / [lindex $found 1] < [lindex $best 0] / [lindex $best 1]} { set best $found }
  }
  return $best
}

# Start from a lattice in each region, fitted to the rows inside it, then give the first point
# that a sweep from the southwest finds uncovered a cluster at the place, within reach of it, that
# covers most of the points still uncovered.
set clusters {}
proc crowded {place} {
  lassign $place index x
  foreach other $::clusters {
    lassign $other other_index other_x
    if {abs($index - $other_index) < $::cluster_rows && abs($x - $other_x) < $::cluster_width + 1.0} { return 1 }
  }
  return 0
}
# Lattice regions from the macros, x1 y1 x2 y2 and the axis that the lines run along: the band
# above the south memories, the gap between them, each corridor of the reorder block, and the
# column east of it. They only set where the lattices go; the gap filling covers any row they miss.
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x1 core_y1 core_x2 core_y2
set rob_boxes {}
set page_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set master [[$inst getMaster] getName]
  if {$master eq $sram_rob} { lappend rob_boxes $corners }
  if {$master eq $sram_page} { lappend page_boxes $corners }
}
set reorder_east [tcl::mathfunc::max {*}[lmap box $rob_boxes { lindex $box 2 }]]
set reorder_bottom [tcl::mathfunc::min {*}[lmap box $rob_boxes { lindex $box 1 }]]
set page_boxes [lsort -real -index 0 $page_boxes]
set south_top [lindex $page_boxes 0 3]
set spare_regions [list \
  [list $core_x1 $south_top $core_x2 $reorder_bottom x] \
  [list [lindex $page_boxes 0 2] $core_y1 [lindex $page_boxes end 0] $south_top x]]
set west_x [tcl::mathfunc::min {*}[lmap box $rob_boxes { lindex $box 0 }]]
set west_column [lsort -real -index 1 [lmap box $rob_boxes { expr {[lindex $box 0] == $west_x ? $box : [continue]} }]]
foreach {below above} $west_column {
  lappend spare_regions [list $core_x1 [lindex $below 3] $reorder_east [lindex $above 1] x]
}
lappend spare_regions [list $reorder_east $reorder_bottom $core_x2 $core_y2 y]
foreach region $spare_regions {
  puts [format "spares: lattice region %.1f %.1f %.1f %.1f along %s" {*}$region]
}

foreach region $spare_regions {
  lassign $region rx1 ry1 rx2 ry2 axis
  set inside [lmap point $points {
    lassign $point x y
    expr {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2 ? $point : [continue]}
  }]
  if {![llength $inside]} continue
  set xs [lsort -real [lmap point $inside { lindex $point 0 }]]
  set ys [lsort -real [lmap point $inside { lindex $point 1 }]]
  set x1 [lindex $xs 0]
  set x2 [lindex $xs end]
  set y1 [lindex $ys 0]
  set y2 [lindex $ys end]
  # for lines along y, work in swapped coordinates
  if {$axis eq "y"} { lassign [list $y1 $x1 $y2 $x2] x1 y1 x2 y2 }
  # Plan for half a row less than the aim, since each line snaps to the rows where a cluster fits.
  lassign [lattice_plan [expr {$y2 - $y1}] [expr {$aim - $row_height / 2}]] lines spacing edge pitch
  set length [expr {$x2 - $x1}]
  set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set spacing [expr {$length / $count}]
  for {set line 0} {$line < $lines} {incr line} {
    set v [expr {$y1 + $edge + $line * $pitch}]
    for {set i [expr {1 - $line % 2}]} {$i <= 2 * $count} {incr i 2} {
      set u [expr {$x1 + $i * $spacing / 2}]
      if {$axis eq "y"} { lassign [list $v $u] x y } else { lassign [list $u $v] x y }
      set place [nearest_place $x $y]
      if {$place eq "" || [crowded $place]} continue
      lassign [cluster_centre $place] cx cy
      if {hypot($cx - $x, $cy - $y) <= $spare_snap} { lappend clusters $place }
    }
  }
}
puts "spares: [llength $clusters] clusters on lattices in [llength $spare_regions] regions"

set missing [lmap point $points {
  lassign $point qx qy
  set covered 0
  foreach place $clusters {
    lassign [cluster_centre $place] cx cy
    if {hypot($cx - $qx, $cy - $qy) <= $aim} { set covered 1; break }
  }
  expr {$covered ? [continue] : $point}
}]
while {[llength $missing]} {
  lassign [lindex $missing 0] px py
  set nearby [lmap point $missing {
    lassign $point qx qy
    expr {abs($qx - $px) <= 2 * $aim && abs($qy - $py) <= 2 * $aim ? $point : [continue]}
  }]
  set best ""
  set best_count -1
  for {set dx [expr {-$aim}]} {$dx <= $aim} {set dx [expr {$dx + $spare_step}]} {
    for {set dy [expr {-$aim}]} {$dy <= $aim} {set dy [expr {$dy + $spare_step}]} {
      set place [nearest_place [expr {$px + $dx}] [expr {$py + $dy}]]
      if {$place eq "" || [crowded $place]} continue
      lassign [cluster_centre $place] cx cy
      if {hypot($cx - $px, $cy - $py) > $aim} continue
      set count 0
      foreach point $nearby {
        lassign $point qx qy
        if {hypot($cx - $qx, $cy - $qy) <= $aim} { incr count }
      }
      if {$count > $best_count} { set best $place; set best_count $count }
    }
  }
  if {$best eq ""} { error "spares: no place for a cluster within $aim um of $px $py" }
  lappend clusters $best
  lassign [cluster_centre $best] cx cy
  set missing [lmap point $missing {
    lassign $point qx qy
    expr {hypot($cx - $qx, $cy - $qy) <= $aim ? [continue] : $point}
  }]
}
puts [format "spares: %d clusters cover every row point within %.1f um" [llength $clusters] $aim]

# enough clusters for the share; the rest go to the units that a metal change will touch
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set wanted [expr {int(ceil($spare_share * $spare_growth * $cell_area / ((1 - $spare_share) * $cluster_area)))}]
set extra [expr {max(0, $wanted - [llength $clusters])}]
puts [format "spares: cluster %.1f um2 with %d tie cells, cells %.0f um2, %d clusters wanted, %d for the units" \
  $cluster_area $tie_count $cell_area $wanted $extra]

set unit_registers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach unit $spare_units {
    if {[string match "$unit.*" $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend unit_registers $unit [list [um $x] [um $y]]
    }
  }
}
set unit_index 0
while {$extra > 0} {
  set unit [lindex $spare_units [expr {$unit_index % [llength $spare_units]}]]
  set registers [lsort -real -index 0 [dict get $unit_registers $unit]]
  # spread a unit's clusters over the quarters of its registers, west to east
  set quarter [expr {max(1, [llength $registers] / 4)}]
  set first [expr {(($unit_index / [llength $spare_units]) % 4) * $quarter}]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register [lrange $registers $first [expr {$first + $quarter - 1}]] {
    lassign $register x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set place [nearest_place [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set crowded [expr {$place eq "" || [crowded $place]}]
  if {!$crowded} {
    lappend clusters $place
    incr extra -1
    puts [format "spares: cluster %d near %s at %.1f %.1f" [llength $clusters] $unit {*}[cluster_centre $place]]
  }
  incr unit_index
  if {$unit_index > 64} { error "spares: no room near the units" }
}

# scan chains of the core clock, in order
# A link runs through buffers, inverters and the delay cells of hold repair.
proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  for {set guard 0} {$guard < 100000 && $net ne "NULL"} {incr guard} {
    set next ""
    set queue [list $net]
    for {set depth 0} {$depth < 8 && $next eq "" && [llength $queue]} {incr depth} {
      set after {}
      foreach hop $queue {
        foreach iterm [$hop getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst]; break }
          if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            foreach out [[$iterm getInst] getITerms] { if {[$out isOutputSignal]} { lappend after [$out getNet] } }
          }
        }
        if {$next ne ""} break
      }
      set queue $after
    }
    if {$next eq ""} break
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  return $members
}
set chains {}
set lengths {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set members [chain_members $chain]
  lappend chains $members
  lappend lengths [llength $members]
}
puts "spares: core chains before, lengths $lengths"

# one spare flop to each chain in turn, so the chains stay within one register
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $clusters]}]
set quota {}
set order [lsort -integer -indices $lengths]
set base [expr {$total / $scan_core_chains}]
set longer [expr {$total % $scan_core_chains}]
foreach chain [lreverse $order] {
  set final [expr {$base + ($longer > 0 ? 1 : 0)}]
  incr longer -1
  dict set quota $chain [expr {$final - [lindex $lengths $chain]}]
}

# build the clusters
set clock_net [[$block findBTerm clk] getNet]
set built 0
set spare_insts {}
set flop_insts {}
foreach place $clusters {
  lassign $place row_index x0
  set prefix "spare_$built"
  set made {}
  foreach cell $cluster_cells {
    lassign $cell kind master row x
    set key [lindex $row_keys [expr {$row_index + $row}]]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    $inst setOrient [dict get $row_orient $key]
    $inst setLocation [expr {round(($x0 + $x) * $dbu)}] [expr {round($key * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set made $kind $inst
    lappend spare_insts $inst
  }

  # Inputs go to the tie cells, up to the tie fanout to each. The nets take names of their own,
  # because the spare tie cells are named ${prefix}_tie_high and _tie_low, and a netlist can't hold a net and an
  # instance of one name.
  set high_net [odb::dbNet_create $block "${prefix}_tied_high"]
  [[dict get $made tie0] findITerm L_HI] connect $high_net
  set low_nets {}
  for {set tie 1} {$tie < $tie_count} {incr tie} {
    set net [odb::dbNet_create $block "${prefix}_tied_low$tie"]
    [[dict get $made "tie$tie"] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set flop [dict get $made flop]
  [$flop findITerm RESET_B] connect $high_net
  set high_loads 1
  set low_loads 0
  foreach {kind inst} $made {
    if {[string match tie* $kind]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      if {$kind eq "flop" && [[$iterm getMTerm] getName] ne "D"} continue
      if {$high_loads < $spare_tie_fanout && $kind ne "flop"} {
        $iterm connect $high_net
        incr high_loads
      } else {
        $iterm connect [lindex $low_nets [expr {$low_loads / $spare_tie_fanout}]]
        incr low_loads
      }
    }
  }
  lappend flop_insts $flop
  incr built
}

# clock and scan chain of each spare flop: the closest pairs of flop and chain first, each flop placed in
# front of the chain's nearest member, while the chain has room
set pairs {}
foreach flop $flop_insts {
  lassign [$flop getLocation] fx fy
  for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set best ""
    set best_distance 1e18
    foreach member [lindex $chains $chain] {
      lassign [$member getLocation] mx my
      set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
      if {$distance < $best_distance} { set best $member; set best_distance $distance }
    }
    lappend pairs [list $best_distance $flop $chain $best]
  }
}

# Scan enable leaves, each with its buffer's place and its count of loads. A spare flop takes the
# enable from the nearest leaf with room on its own side of the SRAMs, not from its chain neighbour's
# leaf, which may lie across a macro: such leaves ran through the lane gap to a flop in the channel.
set leaf_places {}
set leaf_loads {}
foreach net [$block getNets] {
  if {![string match scan_enable_tree_1_*_net [$net getName]]} continue
  dict set leaf_loads $net 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_places $net [iterm_location $iterm]
    } else {
      dict incr leaf_loads $net
    }
  }
}
proc enable_leaf {flop fallback} {
  lassign [iterm_location [$flop findITerm SCE]] x y
  set best $fallback
  set best_distance 1e18
  dict for {net place} $::leaf_places {
    if {[dict get $::leaf_loads $net] >= $::scan_fanout} continue
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance >= $best_distance} continue
    set across [macro_across [expr {min($x, $leaf_x)}] [expr {min($y, $leaf_y)}] \
      [expr {max($x, $leaf_x)}] [expr {max($y, $leaf_y)}]]
    if {[llength $across]} continue
    set best $net
    set best_distance $distance
  }
  if {[dict exists $::leaf_loads $best]} { dict incr ::leaf_loads $best }
  if {$best_distance < 1e18} {
    set ::leaf_reach [expr {max($::leaf_reach, $best_distance)}]
  } else {
    incr ::leaf_fallbacks
  }
  return $best
}
set leaf_reach 0
set leaf_fallbacks 0

set links 0
set placed {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance flop chain member
  if {[dict exists $placed $flop] || [dict get $quota $chain] <= 0} continue
  dict set placed $flop 1
  dict incr quota $chain -1
  set scan_input [$member findITerm SCD]
  set feed [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SCD] connect $feed
  set out [odb::dbNet_create $block "[$flop getName]_scan_q"]
  [$flop findITerm Q] connect $out
  $scan_input connect $out
  [$flop findITerm SCE] connect [enable_leaf $flop [[$member findITerm SCE] getNet]]
  [$flop findITerm CLK] connect $clock_net
  set links [expr {max($links, $distance)}]
}
if {[dict size $placed] != [llength $flop_insts]} { error "spares: [llength $flop_insts] spare flops, [dict size $placed] in chains" }
set chains [lmap chain [lsort -integer [dict keys $quota]] { chain_members $chain }]
puts [format "spares: core chains after, lengths %s, longest new link %.0f um" \
  [lmap members $chains { llength $members }] [um $links]]
puts [format "spares: scan enable from a leaf on the flop's side of the SRAMs within %.0f um, %d from the chain neighbour's" \
  [um $leaf_reach] $leaf_fallbacks]

# Keep repairs off the spare gates and their ties. The flops stay free, because the tree builder
# can't take a sink under dont_touch.
foreach inst $spare_insts {
  if {$inst in $flop_insts} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_tied_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Keep repairs off the scan enable tree's leaf nets too, now that the spare flops hang on them.
# Repair at global route had split nine of them, which left their pins a level deeper.
foreach net [$block getNets] {
  if {[string match scan_enable_tree_1_*_net [$net getName]]} { $net setDoNotTouch 1 }
}

global_connect
detailed_placement
check_placement -verbose

set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d clusters, %.0f um2, %.2f%% of %.0f um2 of cells" $built $spare_area \
  [expr {100 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]

estimate_parasitics -placement
report_worst_slack -max
save_stage 7_spares
