# Asolo-PTB reset distribution
source [file join [file dirname [info script]] tree_groups.tcl]

# Is this cell a plain buffer?
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [string match sg13g2_buf_* [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Collect the pins behind a net through any buffers, and the buffers on the way.
proc reset_loads {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[output_iterm $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# The reset net is the synchronizer's output after the test bypass: of the cells that the last
# stage feeds, the one whose output reaches the most pins.
proc find_reset_root {register_pattern} {
  set block [ord::get_db_block]
  set stage [lmap inst [$block getInsts] { expr {[string match $register_pattern [$inst getName]] ? $inst : [continue]} }]
  if {[llength $stage] != 1} { error "reset tree: $register_pattern matches [llength $stage] cells" }
  set root NULL
  set most 0
  foreach iterm [[[output_iterm [lindex $stage 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set out [output_iterm [$iterm getInst]]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set count [llength [lindex [reset_loads [$out getNet]] 0]]
    if {$count > $most} {
      set most $count
      set root [$out getNet]
    }
  }
  if {$root eq "NULL"} { error "reset tree: nothing follows $register_pattern" }
  return $root
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build one level of the tree over the points, and return the new buffer's input as a point.
# Every branch has the same number of levels, so every pin sees the same number of buffers.
proc build_reset_node {points levels} {
  global reset_tree_fanout reset_tree_cells reset_tree_count
  set block [ord::get_db_block]
  if {$levels > 1} {
    set reach [expr {pow($reset_tree_fanout, $levels - 1)}]
    set points [lmap group [group_points $points $reach $reset_tree_fanout] { build_reset_node $group [expr {$levels - 1}] }]
  }

  # place the buffer on the point nearest the group's centre, which lies on a row
  set count [llength $points]
  set x_mean [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)}]
  set y_mean [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)}]
  set nearest [lindex [lsort -real -index 3 [lmap point $points {
    list {*}$point [expr {hypot([lindex $point 0] - $x_mean, [lindex $point 1] - $y_mean)}]
  }]] 0]

  set cell [lindex $reset_tree_cells [expr {min($levels, [llength $reset_tree_cells]) - 1}]]
  set master [[ord::get_db] findMaster $cell]
  set name [format "reset_tree_%d_%d" $levels [incr reset_tree_count]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $inst setLocation [expr {[lindex $nearest 0] - [$master getWidth] / 2}] [expr {[lindex $nearest 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set input NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $net } else { set input $iterm }
  }
  foreach point $points { [lindex $point 2] connect $net }
  lappend ::reset_tree_parts $inst $net
  return [list {*}[iterm_location $input] $input]
}

# Replace the buffers that synthesis left on the reset net with a balanced tree.
proc build_reset_tree {register_pattern} {
  global reset_tree_fanout reset_tree_count
  set root [find_reset_root $register_pattern]
  lassign [reset_loads $root] sinks buffers
  puts [format "reset tree: %s reaches %d pins through %d buffers" [$root getName] [llength $sinks] [llength $buffers]]

  # take the old buffers out
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $buffers {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }

  # levels of buffers for the pins at the cells' fanout limit
  set levels 1
  while {pow($reset_tree_fanout, $levels) < [llength $sinks]} { incr levels }
  set reset_tree_count 0
  set ::reset_tree_parts {}
  set points [lmap iterm $sinks { list {*}[iterm_location $iterm] $iterm }]
  set top [build_reset_node $points $levels]
  [lindex $top 2] connect $root

  # Keep repair off the tree, which strung rebuffers along its branches to 24 levels. Only the
  # net from the synchronizer to the top buffer stays free, so that repair can drive its length.
  foreach part $::reset_tree_parts { $part setDoNotTouch 1 }
  puts [format "reset tree: %d buffers in %d levels below %s" $reset_tree_count $levels [$root getName]]
}
