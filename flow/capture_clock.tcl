# Asolo-PTB capture clock leads on the routed database

# The routed tree's repair evens out skew alone, and on the derivative it took one reorder macro's
# clock 0.3 ns later than its capture registers, past the clock report's 0.2 ns and into the read
# path's setup. Each macro whose capture registers now clock more than clock_capture_routed before
# it gets delay cells in front of its capture gate copies, as the tree stage gives them. Raising
# every macro back to clock_capture_lead instead took 46 cells and the slow corner's skew to 0.69 ns,
# and even a few cells took skew to 0.62 ns, so no copy's registers may pass the latest register
# of the tree as it stands.
proc capture_pin_arrival {iterm} {
  get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] arrival_max_rise
}

# registers that take a macro's read data, through buffers
proc capture_registers_of {macro} {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      } elseif {[regexp {_buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  lsort -unique $registers
}

# the clock gate above a register, through clock buffers and delay cells
proc capture_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set cell [[$driver getMaster] getName]
    if {[regexp {lgcp} $cell]} { return $driver }
    if {![regexp {_buf_} $cell]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

proc retune_capture_clocks {} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::clock_macro_delay_cell]
  set registers [dict create]
  set copy_macros [dict create]
  set copy_share [dict create]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::sram_rob} continue
    dict set registers $macro [capture_registers_of $macro]
    foreach register [dict get $registers $macro] {
      set gate [capture_gate_of $register]
      if {$gate eq ""} { error "eco: no clock gate found for [$register getName]" }
      dict set copy_macros $gate $macro 1
      dict incr copy_share "$gate $macro"
    }
  }

  # lead of each macro's capture registers, and the cells that the short ones take
  set lead [dict create]
  dict for {macro list} $registers {
    set arrivals [lmap register $list { capture_pin_arrival [$register findITerm CLK] }]
    dict set lead $macro [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - [capture_pin_arrival [$macro findITerm B_CLK]]}]
  }
  set latest 0.0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] isBlock] || [regexp {lgcp} [[$inst getMaster] getName]]} continue
    set latest [expr {max($latest, [capture_pin_arrival $clock])}]
  }
  set copy_latest [dict create]
  dict for {macro list} $registers {
    foreach register $list {
      set gate [capture_gate_of $register]
      set arrival [capture_pin_arrival [$register findITerm CLK]]
      if {![dict exists $copy_latest $gate] || $arrival > [dict get $copy_latest $gate]} { dict set copy_latest $gate $arrival }
    }
  }

  set cells 0
  for {set round 0} {$round < $::clock_capture_cells} {incr round} {
    set inserted 0
    foreach gate [dict keys $copy_macros] {
      set short 0
      set room 1
      foreach macro [dict keys [dict get $copy_macros $gate]] {
        set move [expr {$::clock_capture_step * [dict get $copy_share "$gate $macro"] / double([llength [dict get $registers $macro]])}]
        if {[dict get $lead $macro] < $::clock_capture_routed} { set short 1 }
        if {[dict get $lead $macro] + $move > $::clock_capture_lead_max} { set room 0 }
      }
      if {[dict get $copy_latest $gate] + $::clock_capture_step > $latest} { set room 0 }
      if {!$short || !$room} continue
      dict set copy_latest $gate [expr {[dict get $copy_latest $gate] + $::clock_capture_step}]
      foreach macro [dict keys [dict get $copy_macros $gate]] {
        dict set lead $macro [expr {[dict get $lead $macro] + $::clock_capture_step * [dict get $copy_share "$gate $macro"] / double([llength [dict get $registers $macro]])}]
      }
      set clock_pin [$gate findITerm CLK]
      set box [$clock_pin getBBox]
      set delay [odb::dbInst_create $block $delay_master "[$gate getName]_routed_delay_$round"]
      set net [odb::dbNet_create $block "[$delay getName]_net"]
      $net setSigType CLOCK
      set old [$clock_pin getNet]
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      [$delay findITerm A] connect $old
      $clock_pin disconnect
      $clock_pin connect $net
      [$delay findITerm X] connect $net
      $old setDoNotTouch $held
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      $net setDoNotTouch 1
      incr inserted
      incr cells
    }
    if {!$inserted} break
  }
  set estimates [lmap macro [dict keys $registers] { dict get $lead $macro }]
  puts [format "eco: %d delay cells ahead of capture gate copies, capture registers %+.3f to %+.3f ns after their macros by estimate" \
    $cells [tcl::mathfunc::min {*}$estimates] [tcl::mathfunc::max {*}$estimates]]
}
