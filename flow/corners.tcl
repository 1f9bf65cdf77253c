# Asolo-PTB timing corners

set corners {slow typ fast}

# read the technology, cells, macros and the timing views of every corner
proc read_corner_views {} {
  read_technology
  read_lef [setting SC_LEF]
  foreach lef [setting MACRO_LEFS] { read_lef $lef }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty -corner $corner $lib }
  }
}

# load a stage database with every corner
proc load_corner_stage {name} {
  global results
  read_corner_views
  read_db [file join $results $name.odb]
  read_sdc [setting SDC_FILE]
  set_wire_estimates $::rc_scale
}

# Run a tool hook by name if the tool set gives one.
proc layout_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} return
  if {[info procs hook_$name] eq ""} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
  if {[info procs hook_$name] ne ""} { hook_$name }
}

# Extract the routed wires and time them. The layout tool keeps an extraction away from the timer
# until it comes back through a SPEF file, and timing without it sees no wires at all.
# The rules are nominal. Sign-off takes the slow corner's RC as their capacitance times 1.12 and the
# fast corner's times 0.88, and weak cells on long wires read up to 0.4 ns slower that way, so each
# corner is timed on its own copy here too.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set spef_scaler [file join [file dirname [info script]] spef_scale.py]
proc time_extracted {name {sdc SDC_FILE}} {
  set spef [file join $::results $name.spef]
  extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
  write_spef $spef
  foreach corner $::corners {
    set factor [dict get $::rc_scale $corner]
    if {$factor == 1.0} {
      read_spef -corner $corner $spef
      continue
    }
    set scaled [file join $::results ${name}_$corner.spef]
    puts [exec [setting PYTHON_EXE] $::spef_scaler $spef $scaled $factor]
    read_spef -corner $corner $scaled
  }

  # Read the constraints again on the extracted wires where the level asks, because the port budgets
  # then refer to the register whose clock arrives nearest the mean on these wires, as in sign-off.
  if {$::constraints_after_extraction} {
    read_sdc [setting $sdc]
    set_propagated_clock [all_clocks]
  }
}

# Ask hold repair for more slack at the SRAM inputs before routing, because extraction takes more
# off these than off register inputs. Uncertainty on the macros' clock pins bears on their hold
# checks alone and stays out of the constraint files. It replaces the clocks' own 0.05 ns there,
# so that is added back.
proc guard_sram_hold {margin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        lappend pins [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  set_clock_uncertainty -hold [expr {0.05 + $margin}] $pins
  puts [format "guard: %d SRAM clock pins ask %.3f ns more hold" [llength $pins] $margin]
}

# Ask setup repair for more slack into the register port's registers, whose read and write paths
# stepping B's metal change lengthens with spare gates that can't be sized. Uncertainty on their
# clock pins bears on their setup checks alone and stays out of the constraint files. It replaces
# the clocks' own 0.22 ns there, so that is added back.
proc guard_reserve {margin} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet u_reg_port.*] -filter "is_register_clock == 1"]
  if {[llength $pins] == 0} { error "guard: no register of u_reg_port found" }
  set_clock_uncertainty -setup [expr {0.22 + $margin}] $pins
  puts [format "guard: %d register port clock pins ask %.3f ns more setup" [llength $pins] $margin]

  # Ask the same of every register, clock gate and SRAM that the filter's pass decision reaches,
  # because stepping B's change puts three spare gates on the decision. The decision is a kept wire
  # only where stepping B's change is still to come.
  set decision [get_nets -quiet u_filter.g_rule_pass.drop_term]
  if {[llength $decision] == 0} return
  set ends [get_fanout -from $decision -endpoints_only]
  set pins [get_pins -quiet -of_objects [get_cells -of_objects $ends] -filter "is_clock == 1"]
  if {[llength $pins] == 0} { error "guard: the pass decision reaches no clock pin" }
  set_clock_uncertainty -setup [expr {0.22 + $margin}] $pins
  puts [format "guard: %d clock pins behind the pass decision ask %.3f ns more setup" [llength $pins] $margin]
}

# slack and limits at every corner, one line each
proc report_corners {stage when} {
  foreach corner $::corners {
    puts [format "%s: %s setup %.3f ns, hold %.3f ns %s" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $when]
  }
  puts [format "%s: %d slew, %d capacitance, %d fanout violations %s" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] $when]
}

# Route the changed nets, and route again from the wires left while the router's report still lists
# violations. On the six-lane layout one repair round ended with a single short, which stops the
# extraction, and the router itself says that a further call goes on from its wires.
proc route_changes {report {calls 3}} {
  for {set call 1} {$call <= $calls} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
      -droute_time_limit $::route_time_limit -verbose 1
    set handle [open $report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "route: call $call leaves $violations violations"
    if {$violations == 0} return
  }
  error "route: $violations violations left after $calls calls"
}
