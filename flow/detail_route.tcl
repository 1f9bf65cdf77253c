# Asolo-PTB detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 9_global_route
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
layout_hook detail_route

set_routing_layers -signal $route_layers -clock $route_layers
detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file [file join $reports antenna.rpt]
save_stage 10_detail_route
