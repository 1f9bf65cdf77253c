# Asolo-PTB scan enable distribution
source [file join [file dirname [info script]] scan_enable_settings.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# Does this cell only pass the enable on? Repair builds with buffers, inverter pairs and delay cells.
proc passes_enable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Collect the pins behind a net, each with the cells on its way from the net, and all those cells.
proc enable_loads {net} {
  set pins {}
  set cells {}
  set queue [list [list $net {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current path
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![passes_enable $inst]} {
        lappend pins [list $iterm $path]
        continue
      }
      lappend cells $inst
      set out [[output_iterm $inst] getNet]
      if {$out ne "NULL"} { lappend queue [list $out [concat $path [list $inst]]] }
    }
  }
  return [list $pins $cells]
}

proc inverter_count {path} {
  llength [lsearch -all -regexp [lmap inst $path { [$inst getMaster] getName }] {^sg13g2_inv_}]
}

# look up a level's fanout and cell
proc enable_level {level} {
  set count [expr {[llength $::scan_enable_levels] / 2}]
  return [lrange $::scan_enable_levels [expr {2 * (min($level, $count) - 1)}] [expr {2 * min($level, $count) - 1}]]
}

# Drive a group of points {x y iterm} from a new buffer at their centre, or at the place given, and
# return its input as a point.
proc enable_buffer {points level {place {}}} {
  global scan_enable_count
  set block [ord::get_db_block]
  lassign [enable_level $level] fanout cell
  if {[llength $points] > $fanout} { error "scan enable tree: a level $level buffer would drive [llength $points] pins" }
  set count [llength $points]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count))}]
  if {[llength $place]} { lassign $place x y }

  # take the next cell up for a wide leaf
  if {$level == 1} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$span > $::scan_enable_wide_leaf} { set cell [lindex [enable_level 2] 1] }
  }

  set master [[ord::get_db] findMaster $cell]
  set name [format "scan_enable_tree_%d_%d" $level [incr scan_enable_count]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set input NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $net } else { set input $iterm }
  }
  foreach point $points { [lindex $point 2] connect $net }
  lappend ::scan_enable_parts [list $inst $net $level]
  return [list {*}[iterm_location $input] $input]
}

# Replace whatever repair built between the port and the scan enable pins with a balanced tree.
proc build_scan_enable_tree {port} {
  global scan_enable_count
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan enable tree: no net on port $port" }
  set root [$bterm getNet]
  lassign [enable_loads $root] pins cells
  puts [format "scan enable tree: %s reaches %d pins through %d cells" $port [llength $pins] [llength $cells]]

  # check the loads
  foreach pin $pins {
    lassign $pin iterm path
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] ne "SCE"} { error "scan enable tree: $port reaches $name, which is no scan enable" }
    if {[inverter_count $path] % 2} { error "scan enable tree: $name sees $port inverted" }
  }

  # remove the old cells
  set sinks [lmap pin $pins { lindex $pin 0 }]
  foreach iterm $sinks { $iterm disconnect }
  set nets {}
  foreach inst $cells {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL"} { lappend nets $net }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }

  # Group the pins into leaves and the buffers of each level into the next, neighbours on one side
  # of the SRAMs together, until one buffer is left. Every pin then sees the same number of buffers.
  # A leaf with pins above and below page buffer 1 had a 0.9 ns edge, and nets that joined the
  # channel to a corridor crowded the lane gap.
  set scan_enable_count 0
  set ::scan_enable_parts {}
  set points [lmap iterm $sinks { list {*}[iterm_location $iterm] $iterm }]
  set levels 0
  while {$levels == 0 || [llength $points] > 1} {
    incr levels
    set fanout [lindex [enable_level $levels] 0]
    set points [lmap group [group_points $points $fanout] { enable_buffer $group $levels }]
  }

  # Run a chain of buffers from the port to the top, one at the port inside the core and one every
  # branch length or less. The port then drives a short wire, and no link of the chain runs long.
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [lindex $points 0] top_x top_y
  set length [expr {(abs($top_x - $port_x) + abs($top_y - $port_y)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set links [expr {max(1, int(ceil($length / $::scan_enable_branch)))}]
  for {set link [expr {$links - 1}]} {$link >= 0} {incr link -1} {
    incr levels
    set x [expr {round($port_x + ($top_x - $port_x) * double($link) / $links)}]
    set y [expr {round($port_y + ($top_y - $port_y) * double($link) / $links)}]
    set points [list [enable_buffer $points $levels [list $x $y]]]
  }
  [lindex $points 0 2] connect $root

  # Keep repair off the buffers and the nets between them. The leaf nets stay free, because the
  # spare stage connects its flops to them and a connection to a dont_touch net is refused.
  set leaves 0
  foreach part $::scan_enable_parts {
    lassign $part inst net level
    $inst setDoNotTouch 1
    if {$level > 1} { $net setDoNotTouch 1 } else { incr leaves }
  }
  puts [format "scan enable tree: %d buffers in %d levels below %s, %d leaves of up to %d pins" \
    $scan_enable_count $levels $port $leaves [lindex [enable_level 1] 0]]
}
