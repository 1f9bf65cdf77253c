# Hooks of the layout tool for the flow's late stages

# repairs leave nets that neighbours could disturb as they are, because no limit asks for that
proc hook_clock_tree {} {
  set_signoff_parts -noise_cures 0
}

# even out the routed clock tree, where detours left a few leaves late
proc hook_routed_clock_tree {} {
  repair_clock_tree -max_skew $::clock_max_skew -rounds 2 \
    -extract_args [list -ext_model_file [setting EXTRACTION_RULES]] \
    -route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_time_limit $::route_time_limit]
}
