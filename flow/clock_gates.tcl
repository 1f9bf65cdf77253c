# Asolo-PTB clock gates beside their registers
source [file join [file dirname [info script]] tree_groups.tcl]

# Does a box cross an SRAM? A net between its corners would then have to go round the macro.
proc crosses_macro {x1 y1 x2 y2} {
  foreach box $::clock_gate_macros {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
  }
  return 0
}

# Split a list of {item x y} into groups of at most $limit that span at most $span in x and y
# together and cross no SRAM, by halving along the wider spread. A group that is too wide is halved
# even when it is small, because registers that the placer put far from the rest would otherwise
# share a slow net.
proc split_by_location {points limit span} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set x1 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - $x1}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - $y1}]
  if {$count <= $limit && ($count == 1 || ($spread_x + $spread_y <= $span
      && ![crosses_macro $x1 $y1 [expr {$x1 + $spread_x}] [expr {$y1 + $spread_y}]]))} {
    return [list $points]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set left [expr {(($groups + 1) / 2) * $count / $groups}]
  concat [split_by_location [lrange $sorted 0 [expr {$left - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $left end] $limit $span]
}

# where a clock pin lies: the pin itself, since an SRAM's clock pin is far from its middle
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Feed a gate and its copies through a tree of buffers whose nets each stay on one side of the
# SRAMs, and return the number of buffers. The copies of one gate lie across its whole bank, and
# the tree that repair built on their shared enable net crossed the lane gap with many of its nets.
proc build_enable_tree {gate pins} {
  global clock_gate_enable_fanout clock_gate_enable_cells
  if {[llength $pins] <= $clock_gate_enable_fanout} { return 0 }
  set block [ord::get_db_block]
  set root [[lindex $pins 0] getNet]
  set points [lmap iterm $pins { list {*}[pin_location $iterm] $iterm }]
  set level 0
  set count 0
  while {[llength $points] > $clock_gate_enable_fanout} {
    incr level
    set master [[ord::get_db] findMaster [lindex $clock_gate_enable_cells [expr {min($level, [llength $clock_gate_enable_cells]) - 1}]]]
    set points [lmap group [group_points $points $clock_gate_enable_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master "[$gate getName]_enable_$count"]
      set net [odb::dbNet_create $block "[$buffer getName]_net"]
      [$buffer findITerm X] connect $net
      foreach point $group {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr count
      list $x $y [$buffer findITerm A]
    }]
  }
  foreach point $points { [lindex $point 2] connect $root }
  return $count
}

# Give every clock gate one copy for each group of registers behind it that lies together, and
# each copy a buffer for every group of at most $limit of those registers, placed at the groups'
# middles, so that no gate needs a tree of its own and all gated registers sit one gate and one
# buffer below the clock tree's leaves. A copy takes the enable and test enable of its gate, and
# drives at most $buffers buffers. The buffers keep the clock edges at the registers sharp, which
# the gate cell, with the drive of the smallest buffer, cannot.
proc split_clock_gates {limit buffers span buffer} {
  set buffer_master [[ord::get_db] findMaster $buffer]
  set ::clock_gate_macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::clock_gate_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] { expr {[regexp {lgcp} [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set capture_macros [expr {$::clock_gate_macro_groups ? [read_capture_macros] : [dict create]}]
  set copies 0
  set drives 0
  set enable_buffers 0
  foreach gate $gates {
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {lgcp} [[[$iterm getInst] getMaster] getName]]} {
        error "clock gates: [$gate getName] takes its clock from gate [[$iterm getInst] getName]"
      }
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend points [list $iterm {*}[pin_location $iterm]]
    }

    # Where capture registers of several macros share a gate, each macro's get copies of their own.
    set by_macro [dict create]
    foreach point $points {
      set name [[[lindex $point 0] getInst] getName]
      dict lappend by_macro [expr {[dict exists $capture_macros $name] ? [dict get $capture_macros $name] : ""}] $point
    }
    set groups {}
    dict for {macro members} $by_macro {
      lappend groups {*}[split_by_location $members [expr {$limit * $buffers}] [expr {2 * $span * $dbu}]]
    }
    set index 0
    set made {}
    foreach group $groups {
      # keep the gate itself for the first group
      if {$index == 0} {
        set copy $gate
        set net $gated_net
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        lappend made $copy
        incr copies
      }

      # drive each part of the group through a buffer at its middle, the copy among them
      set part_index 0
      set sum_x 0
      set sum_y 0
      set parts [split_by_location $group $limit [expr {$span * $dbu}]]
      foreach part $parts {
        set part_x [expr {round([tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / double([llength $part]))}]
        set part_y [expr {round([tcl::mathop::+ {*}[lmap point $part { lindex $point 2 }]] / double([llength $part]))}]
        set drive [odb::dbInst_create $block $buffer_master "[$copy getName]_drive_$part_index"]
        set part_net [odb::dbNet_create $block "[$net getName]_drive_$part_index"]
        $part_net setSigType CLOCK
        [$drive findITerm A] connect $net
        [$drive findITerm X] connect $part_net
        foreach point $part {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $part_net
        }
        $drive setLocation $part_x $part_y
        $drive setPlacementStatus PLACED
        incr sum_x $part_x
        incr sum_y $part_y
        incr part_index
        incr drives
      }
      $copy setLocation [expr {$sum_x / $part_index}] [expr {$sum_y / $part_index}]
      $copy setPlacementStatus PLACED
      incr index
    }

    # the enable to the gate and its copies
    set enables [lmap inst [concat [list $gate] $made] { $inst findITerm GATE }]
    set added [build_enable_tree $gate $enables]
    incr enable_buffers $added
    puts [format "clock gates: %-52s %4d registers, %2d copies, %2d enable buffers" [$gate getName] [llength $points] [llength $groups] $added]
  }
  puts "clock gates: $copies copies added beside their registers, with $drives buffers and $enable_buffers enable buffers"
}
