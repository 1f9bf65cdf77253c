# Flat port timing of one corner, for the hand-off timing model
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "liberty check: $name is not set" }
  return $::env($name)
}

set design [setting CHECK_DESIGN]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set table [setting CHECK_TABLE]
set_thread_count [setting CHECK_THREADS]

# read one corner's views
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting CHECK_LIBS] { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $spef
puts "liberty check: $netlist with $spef"

# The model was written without port drivers, so every port switches in zero time, and the
# constraints come without drivers or input delays. Uncertainty is the chip's own and is left out.
read_sdc [setting CHECK_SDC]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
puts "liberty check: read [setting CHECK_SDC], uncertainty 0"

# pick the port groups
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports {}
foreach pattern [setting CHECK_PORTS] {
  foreach port [get_ports -quiet $pattern] {
    if {[get_full_name $port] ni $clock_ports} { dict set ports [get_full_name $port] $port }
  }
}
set inputs {}
set outputs {}
foreach {name port} $ports {
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
puts "liberty check: [llength $inputs] inputs and [llength $outputs] outputs"
set handle [open $table w]

# arrival at the end of a path
proc arrival_at_end {end} {
  return [get_property [lindex [get_property $end points] end] arrival]
}

# time clock to output, late and early
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach {delay side} {max late min early} {
        set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1] 0]
        if {$end eq ""} continue
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} {
          error "liberty check: [get_full_name $port] is reached from the input [get_full_name $start]"
        }
        puts $handle [join [list [get_full_name $port] $name clock_to_output_$side $edge [arrival_at_end $end]] "\t"]
      }
    }
  }
}

# time setup and hold, launched on the capturing clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach port $inputs { unset_input_delay $port }
  set_input_delay 0.0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      # A path end lasts only until the next search, so each is read at once.
      set late [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay max -group_path_count 1] 0]
      if {$late ne ""} {
        puts $handle [join [list [get_full_name $port] $name setup $edge [expr {$period - [get_property $late slack]}]] "\t"]
      }
      set early [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay min -group_path_count 1] 0]
      if {$early ne ""} {
        puts $handle [join [list [get_full_name $port] $name hold $edge [expr {-[get_property $early slack]}]] "\t"]
      }
    }
  }
}
close $handle
puts "liberty check: wrote $table"
