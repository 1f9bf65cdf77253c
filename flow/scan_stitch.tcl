# Asolo-PTB scan stitching
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set scan_masters [dict values $scan_twins]
set clock_ports {clk reg_clk}
set async_ports {rst_n rst_reg_n}

# trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  global clock_ports
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# registers whose data comes straight from another domain or an asynchronous port
proc driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc fanin_registers {iterm} {
  global scan_masters
  set found {}
  set ports {}
  set queue [list [$iterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    set inst [driver_inst $net]
    if {$inst eq ""} continue
    if {[[$inst getMaster] getName] in $scan_masters || [[$inst getMaster] isBlock]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend queue [$input getNet] }
    }
  }
  return [list $found $ports]
}

# registers by domain
set domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} { error "scan stitch: no clock port found for [$inst getName]" }
  dict set domain $inst $root
}

# first stages of synchronizers may not end a chain
set first_stages {}
dict for {inst root} $domain {
  lassign [fanin_registers [$inst findITerm D]] sources ports
  set foreign 0
  foreach source $sources {
    if {[dict exists $domain $source] && [dict get $domain $source] ne $root} { set foreign 1 }
  }
  foreach port $ports {
    if {$port in $async_ports || ($root eq "clk" && [string match reg_* $port])} { set foreign 1 }
  }
  # The reset port reaches a synchronizer through its port buffer, and every other register through
  # the test bypass mux as well, so follow buffers and inverters alone.
  set reset [[$inst findITerm RESET_B] getNet]
  while {$reset ne "NULL"} {
    if {[llength [lmap bterm [$reset getBTerms] { expr {[$bterm getName] in $async_ports ? 1 : [continue]} }]]} {
      set foreign 1
      break
    }
    set driver [driver_inst $reset]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set reset [[$driver findITerm A] getNet]
  }
  # A chain cleared by the other domain's synchronized reset, as the register port's view of the
  # core reset is, begins with a first stage too.
  lassign [fanin_registers [$inst findITerm RESET_B]] reset_sources
  foreach source $reset_sources {
    if {[dict exists $domain $source] && [dict get $domain $source] ne $root} { set foreign 1 }
  }
  if {$foreign} { lappend first_stages $inst }
}
puts "scan stitch: [llength $first_stages] registers take data or reset from another domain"

# order by location: rows of 40 um, alternating direction
proc location_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 40000)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

set core_registers [location_order [dict keys [dict filter $domain value clk]]]
set reg_registers [location_order [dict keys [dict filter $domain value reg_clk]]]

# split the core registers into balanced chains
set chains {}
set count [llength $core_registers]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_core_chains}]
  set last [expr {($chain + 1) * $count / $scan_core_chains - 1}]
  lappend chains [lrange $core_registers $first $last]
}
lappend chains $reg_registers

# end no chain on a first stage: move the last plain register of the chain to its end
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [lindex $chain $end] in $first_stages} { incr end -1 }
  if {$end < 0} { error "scan stitch: a chain holds only first stages" }
  set tail [lindex $chain $end]
  lappend ordered [concat [lreplace $chain $end $end] [list $tail]]
}
set chains $ordered

# net of a port, made if missing
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# net of an output pin, made if missing
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# stitch
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst Q]
  }
  # The port was tied low until now: move it from the tie net to the chain's end.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts [format "scan stitch: chain %d on %-7s %5d registers, ends at %s" $index \
    [dict get $domain [lindex $chain 0]] [llength $chain] [[lindex $chain end] getName]]
  incr index
}

global_connect
save_stage 5_scan_stitch
