# Asolo-PTB hold repair on the routed database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 10_detail_route
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
layout_hook eco

# time the routed wires as extracted
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
foreach corner $corners {
  puts [format "route: %s setup %.3f ns, hold %.3f ns before the repair" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# add hold cells, then route what they touched
global_route -start_incremental {*}[expr {$route_allow_overflow ? "-allow_congestion" : ""}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_time_limit $route_time_limit -verbose 1
global_connect

extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
foreach corner $corners {
  puts [format "route: %s setup %.3f ns, hold %.3f ns after the repair" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
save_stage 11_eco
