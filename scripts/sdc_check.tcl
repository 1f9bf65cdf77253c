# Hand-off constraints, timed on the delivered views
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "sdc check: $name is not set" }
  return $::env($name)
}

set design [setting CHECK_DESIGN]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set_thread_count [setting CHECK_THREADS]

# read one corner's views
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting CHECK_LIBS] { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $spef
puts "sdc check: $netlist with $spef"

# read the delivered constraints
read_sdc $sdc
puts "sdc check: read $sdc"
set_propagated_clock [all_clocks]

# report the worst slack of every path end
puts [format "sdc check: worst setup %.6f ns" [sta::worst_slack -max]]
puts [format "sdc check: worst hold %.6f ns" [sta::worst_slack -min]]
report_checks -path_delay max -digits 4 -format end
report_checks -path_delay min -digits 4 -format end
puts "sdc check: session done"
