# Asolo-PTB read clock structure

# registers that take a macro's read data, through buffers and inverters
proc read_capture_registers {macro} {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [list [$iterm getNet] $iterm] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net pin
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers [list $inst $pin]
      } elseif {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $pin] }
        }
      }
    }
  }
  return $registers
}

# Place every capture register that lies farther than the reach from the macro pin that drives it
# just outside that pin, on the corridor's side of the macro, and leave the legalizer to find the
# spot. A read keeps about 0.5 ns at 6.6667 ns for its wire, the macro's output load and the clock,
# and the global placer, which sees ideal clocks, drew single registers up to 314 um away.
proc place_capture_registers {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [expr {round(3.78 * $dbu)}]
  set moved 0
  set checked 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    set middle_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach item [read_capture_registers $macro] {
      lassign $item register pin
      incr checked
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lassign [$register getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach * $dbu} continue
      set spot_y [expr {$pin_y > $middle_y ? [$macro_box yMax] + $row : [$macro_box yMin] - 2 * $row}]
      $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $spot_y
      incr moved
    }
  }
  puts [format "capture registers: %d of %d placed back within %.0f um of their macro pins" $moved $checked $reach]
}

# macro of each capture register, by register name
proc read_capture_macros {} {
  set found [dict create]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach item [read_capture_registers $macro] { dict set found [[lindex $item 0] getName] [$macro getName] }
  }
  return $found
}

# latest arrival at a pin of the database
proc read_pin_arrival {iterm} {
  get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] arrival_max_rise
}

proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# gate copies that clock a macro's capture registers
proc read_capture_copies {macro} {
  set copies {}
  foreach item [read_capture_registers $macro] {
    set net [[[lindex $item 0] findITerm CLK] getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq ""} { error "read clocks: no clock gate above [[lindex $item 0] getName]" }
      set inst [$driver getInst]
      if {[regexp {lgcp} [[$inst getMaster] getName]]} { lappend copies $inst; break }
      set net [[$inst findITerm A] getNet]
    }
  }
  lsort -unique $copies
}

# Give each reorder macro a branch buffer of its own, beside its read clock pin, that drives the pin
# and the gate copies of its capture registers. The tree then reaches the macro and its capture
# registers through one sink, and their clock paths part only below the branch buffer.
proc build_read_branches {root_net cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set row [expr {round(3.78 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set branches {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::sram_rob} continue
    set pin [$macro findITerm B_CLK]
    set copies [read_capture_copies $macro]
    foreach copy $copies {
      foreach other [dict keys $branches] {
        if {$copy in [dict get $branches $other]} { error "read clocks: [$copy getName] clocks capture registers of two macros" }
      }
    }
    set buffer [odb::dbInst_create $block $master "[$macro getName]_read_branch"]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    foreach iterm [concat [list $pin] [lmap copy $copies { $copy findITerm CLK }]] {
      $iterm disconnect
      $iterm connect $net
    }
    set box [$pin getBBox]
    set macro_box [$macro getBBox]
    set spot_y [expr {[$box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + $row : [$macro_box yMin] - 2 * $row}]
    $buffer setLocation [$box xMin] $spot_y
    $buffer setPlacementStatus PLACED
    dict set branches $macro $copies
    puts [format "read clocks: %s and %d gate copies on %s" [$macro getName] [llength $copies] [$buffer getName]]
  }
  return [dict keys $branches]
}

# The tree builder balances a branch buffer as if its sinks were at its input, so the capture
# registers come a buffer and a wire later than the rest. Hang each branch whose capture registers
# come later than the mean of every clk register by more than the lift a level higher in the tree,
# while that level has room under the fanout limit and the level's buffer brings them nearer the mean.
proc lift_read_branches {macros lift fanout} {
  set registers [all_registers -clock clk -clock_pins]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { get_property $pin arrival_max_rise }]] / double([llength $registers])}]
  set lifted 0
  foreach macro $macros {
    set buffer [[ord::get_db_block] findInst "[$macro getName]_read_branch"]
    set captures [lmap item [read_capture_registers $macro] { [lindex $item 0] findITerm CLK }]
    set late [expr {[tcl::mathop::+ {*}[lmap pin $captures { read_pin_arrival $pin }]] / double([llength $captures]) - $mean}]
    set levels 0
    set moved $late
    while {$moved > $lift} {
      set driver [net_driver [[$buffer findITerm A] getNet]]
      if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
      set above [[[$driver getInst] findITerm A] getNet]
      if {[$above isDoNotTouch]} break
      set loads [llength [lmap iterm [$above getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
      if {$loads >= $fanout} break
      set step [expr {[read_pin_arrival $driver] - [read_pin_arrival [[$driver getInst] findITerm A]]}]
      if {abs($moved - $step) >= abs($moved)} break
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $above
      set moved [expr {$moved - $step}]
      incr levels
    }
    if {$levels} { incr lifted }
    puts [format "read clocks: %s capture registers %+.3f ns from the register mean, branch %d levels higher, about %+.3f ns" [$macro getName] $late $levels $moved]
  }
  estimate_parasitics -placement
  puts "read clocks: $lifted branches hung higher"
}

# Put delay cells ahead of each macro's read clock pin until it comes within half a cell of the
# designed gap to the mean of its capture registers, which sit a gate copy and a buffer further down.
proc align_read_clocks {macros gap tolerance step cells} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::clock_macro_delay_cell]
  set gaps {}
  set added 0
  foreach macro $macros {
    set pin [$macro findITerm B_CLK]
    set registers [lmap item [read_capture_registers $macro] { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { read_pin_arrival [$register findITerm CLK] }]] / double([llength $registers])}]
    set box [$pin getBBox]
    set count 0
    set branch_cells {}
    while {[read_pin_arrival $pin] - $mean < $gap - $step / 2 && $count < $cells} {
      set delay [odb::dbInst_create $block $delay_master "[$macro getName]_read_delay_$count"]
      set delay_net [odb::dbNet_create $block "[$delay getName]_net"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $delay_net
      [$delay findITerm X] connect $delay_net
      set buffer [[net_driver [[$delay findITerm A] getNet]] getInst]
      lassign [$buffer getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      lappend branch_cells $delay $delay_net
      incr count
      incr added
      estimate_parasitics -placement
    }
    foreach object $branch_cells { $object setDoNotTouch 1 }
    set reached [expr {[read_pin_arrival $pin] - $mean}]
    lappend gaps $reached
    puts [format "read clocks: %s %d delay cells, %+.3f ns from its capture registers" [$macro getName] $count $reached]
    if {abs($reached - $gap) > $tolerance} {
      puts [format "read clocks: %s is %+.3f ns from its capture registers, outside %+.3f +- %.3f ns" [$macro getName] $reached $gap $tolerance]
    }
  }
  puts [format "read clocks: %d read clock pins with %d delay cells, %+.3f to %+.3f ns from their capture registers" \
    [llength $macros] $added [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}

# Stop at the tree if the clock limits are already broken, rather than after routing: the latest
# clk sink, registers and macros alike, against the insertion limit, and the largest capture lead plus the spread of the other
# sinks against the skew limit. Routing moved these by up to 0.03 ns on the grade's layout.
proc check_read_clock_limits {macros insertion skew} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] { dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise] }
  set leads {}
  set captures [dict create]
  foreach macro $macros {
    set pins [lmap item [read_capture_registers $macro] { [lindex $item 0] findITerm CLK }]
    foreach pin $pins { dict set captures [string map {\\ {}} "[[$pin getInst] getName]/CLK"] 1 }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { read_pin_arrival $pin }]] / double([llength $pins])}]
    lappend leads [expr {$mean - [read_pin_arrival [$macro findITerm B_CLK]]}]
  }
  set others [lmap {name arrival} $arrivals { expr {[dict exists $captures $name] || [regexp {/[AB]_CLK$} $name] ? [continue] : $arrival} }]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set spread [expr {[tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others]}]
  set lead [tcl::mathfunc::max {*}$leads]
  puts [format "read clocks: latest clk sink %.3f ns, capture lead up to %.3f ns, other registers' spread %.3f ns" $latest $lead $spread]
  if {$latest > $insertion} { error [format "read clocks: the latest clk sink at %.3f ns is over %.1f ns" $latest $insertion] }
  if {$lead + $spread > $skew} { error [format "read clocks: capture lead and spread %.3f ns over %.1f ns" [expr {$lead + $spread}] $skew] }
}
