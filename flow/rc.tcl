# Asolo-PTB wire resistance and capacitance

# Estimates before routing take the kit's figures scaled to what the extraction gives on routed
# wires. On release 1.1's stepping A layout sign-off's extraction read 1.85 times the LEF's
# capacitance per um on signal wires, which run between neighbours, and 1.39 times on clock wires,
# which have fewer, and 0.89 times its resistance per um on Metal2 to Metal5 (run record 22). Vias
# keep the kit's resistance, which the extraction takes as it is.
set estimate_scale {signal_capacitance 1.85 clock_capacitance 1.39 resistance 0.89}

# Signal and clock wires route on these layers, and their estimates take the layers' mean.
set estimate_layers {Metal2 Metal3 Metal4 Metal5}

# Read the technology LEF and keep each layer's figures as the LEF gives them. A stage database
# holds the values that its own session set, and older databases hold the platform's 2 ohms on
# every via, so the figures are taken before any database is read.
proc read_technology {} {
  if {[ord::get_db_block] ne "NULL"} { error "rc: the technology LEF must be read before a database" }
  read_lef [setting TECH_LEF]
  set tech [ord::get_db_tech]
  set dbu [expr {double([$tech getDbUnitsPerMicron])}]
  set ::kit_wires [dict create]
  set ::kit_cuts [dict create]
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
      ROUTING {
        # ohms and pF per um: sheet resistance over the width, area and both edges
        set width [expr {[$layer getWidth] / $dbu}]
        set resistance [expr {[$layer getResistance] / $width}]
        set capacitance [expr {[$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]
        if {$resistance <= 0 || $capacitance <= 0} { error "rc: $name has no resistance or capacitance in [setting TECH_LEF]" }
        dict set ::kit_wires $name [list $resistance $capacitance]
      }
      CUT {
        if {[$layer getResistance] <= 0} { error "rc: $name has no resistance in [setting TECH_LEF]" }
        dict set ::kit_cuts $name [$layer getResistance]
      }
    }
  }
  foreach name $::estimate_layers {
    if {![dict exists $::kit_wires $name]} { error "rc: no routing layer $name in [setting TECH_LEF]" }
  }
}

# ohms and pF per um in the session's units, which follow the first Liberty file
proc resistance_units {ohms_per_um} { expr {[sta::resistance_sta_ui $ohms_per_um] / [sta::distance_sta_ui 1e-6]} }
proc capacitance_units {pf_per_um} { expr {[sta::capacitance_sta_ui [expr {$pf_per_um * 1e-12}]] / [sta::distance_sta_ui 1e-6]} }

# Set every layer's estimates and the via resistance that extraction reads. A session with corners
# passes each corner's capacitance factor, so that its estimates scale as its extraction does.
proc set_wire_estimates {{corner_scale {}}} {
  if {![info exists ::kit_wires]} { error "rc: read_technology has not read the technology LEF" }
  set resistance_scale [dict get $::estimate_scale resistance]
  set signal_scale [dict get $::estimate_scale signal_capacitance]
  set clock_scale [dict get $::estimate_scale clock_capacitance]
  dict for {name resistance} $::kit_cuts {
    set_layer_rc -via $name -resistance [sta::resistance_sta_ui $resistance]
  }

  # mean of the routing layers
  set resistance 0.0
  set capacitance 0.0
  set count [llength $::estimate_layers]
  foreach name $::estimate_layers {
    lassign [dict get $::kit_wires $name] layer_resistance layer_capacitance
    set resistance [expr {$resistance + $layer_resistance * $resistance_scale / $count}]
    set capacitance [expr {$capacitance + $layer_capacitance / $count}]
  }

  if {$corner_scale eq ""} { set corner_scale {{} 1.0} }
  foreach {corner factor} $corner_scale {
    set which [expr {$corner eq "" ? {} : [list -corner $corner]}]
    dict for {name figures} $::kit_wires {
      lassign $figures layer_resistance layer_capacitance
      set_layer_rc -layer $name {*}$which -resistance [resistance_units [expr {$layer_resistance * $resistance_scale}]] \
        -capacitance [capacitance_units [expr {$layer_capacitance * $signal_scale * $factor}]]
    }
    set_wire_rc -signal {*}$which -resistance [resistance_units $resistance] \
      -capacitance [capacitance_units [expr {$capacitance * $signal_scale * $factor}]]
    set_wire_rc -clock {*}$which -resistance [resistance_units $resistance] \
      -capacitance [capacitance_units [expr {$capacitance * $clock_scale * $factor}]]
    puts [format "rc:%s wires %.3f ohm and %.4f fF per um, clock wires %.4f fF per um" \
      [expr {$corner eq "" ? "" : " $corner"}] $resistance [expr {$capacitance * $signal_scale * $factor * 1e3}] \
      [expr {$capacitance * $clock_scale * $factor * 1e3}]]
  }
  puts "rc: vias [join [lmap {name resistance} $::kit_cuts { format "%s %g ohm" $name $resistance }] {, }]"
}
