# Asolo-PTB grouping for distribution trees

# Split points {x y item} into a number of groups of equal count, each cut across the longer side.
proc split_points {points parts} {
  if {$parts <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $points]) * $first_parts / $parts))}]
  return [concat [split_points [lrange $sorted 0 $cut-1] $first_parts] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# SRAM outlines in database units
proc macro_boxes {} {
  if {[info exists ::tree_macro_boxes]} { return $::tree_macro_boxes }
  set ::tree_macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::tree_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $::tree_macro_boxes
}

# the first SRAM that a box crosses, or nothing
proc macro_across {x1 y1 x2 y2} {
  foreach box [macro_boxes] {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return $box }
  }
  return {}
}

# Split points {x y item} by the sides of the first SRAM that their box crosses, and again, until no
# group's box crosses one. The SRAMs block Metal2 to Metal4, so a net with pins on two sides of a
# macro runs round it through the lane gap or along the die edge, where global routing overflows.
proc split_at_macros {points} {
  if {[llength $points] < 2} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set box [macro_across [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  if {![llength $box]} { return [list $points] }
  lassign $box bx1 by1 bx2 by2
  set sides {}
  foreach point $points {
    lassign $point x y
    dict lappend sides [expr {$y >= $by2 ? "above" : $y <= $by1 ? "below" : $x <= $bx1 ? "left" : "right"}] $point
  }

  # Points on one side only stay together, as buffers that stand over a macro before legalizing can.
  if {[dict size $sides] < 2} { return [list $points] }
  return [concat {*}[lmap group [dict values $sides] { split_at_macros $group }]]
}

# middle of a group of points
proc group_centre {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)}]
}

# Group points into groups of at most $size on the sides of the SRAMs, and into at most $limit groups.
# By default that is a quarter more than a cut by count alone would give, and at most half the
# points, so that a tree still narrows about as fast as it would without the sides. Where the sides
# need more groups, the smallest side is joined to the nearest other one until they fit, so only
# the few groups near the top of a tree that spans the die cross a macro.
proc group_points {points size {limit 0}} {
  set count [llength $points]
  if {$limit == 0} {
    set limit [expr {max(1, min(($count + 1) / 2, int(ceil(1.25 * ceil($count / double($size))))))}]
  }
  set sides [split_at_macros $points]
  while {[llength $sides] > 1} {
    set needed [tcl::mathop::+ {*}[lmap side $sides { expr {int(ceil([llength $side] / double($size)))} }]]
    if {$needed <= $limit} break
    set sides [lsort -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $sides]
    lassign [group_centre [lindex $sides 0]] x y
    set nearest 1
    set best 1e18
    for {set index 1} {$index < [llength $sides]} {incr index} {
      lassign [group_centre [lindex $sides $index]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} { set nearest $index; set best $distance }
    }
    set joined [concat [lindex $sides 0] [lindex $sides $nearest]]
    set sides [lreplace [lreplace $sides $nearest $nearest] 0 0 $joined]
  }
  concat {*}[lmap side $sides { split_points $side [expr {int(ceil([llength $side] / double($size)))}] }]
}
