# Hooks of the layout tool for the flow's late stages

# repairs leave nets that neighbours could disturb as they are, because no limit asks for that
proc hook_clock_tree {} {
  set_signoff_parts -noise_cures 0
}

# even out the routed clock tree, where detours left a few leaves late
# A round is judged by skew alone, since the repairs after it mend hold; judged by slack, the one
# round that took skew from 0.545 to 0.516 ns was undone for 0.19 ns of hold.
proc hook_routed_clock_tree {} {
  repair_clock_tree -max_skew $::clock_max_skew -rounds 2 -more_rounds -judge_by skew \
    -extract_args [list -ext_model_file [setting EXTRACTION_RULES]] \
    -route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_time_limit $::route_time_limit]
}

# the hand-off timing model: laypnr's set_joint_inputs 1 (its default) times the inputs of a gate
# that carry one signal as switching together, where sign-off's timer takes them one by one. On
# tbl_ready, whose earliest path passes an sg13g2_a22oi_1, the model's hold arc read 28.6 ps
# over flat timing at the slow corner with it, and 0.5 ps with 0 (run record 27).
proc hook_timing_model {} {
  set_joint_inputs 0
}

# a repair round on the routed database as a trial that the flow keeps or takes back, wires and all
proc hook_eco_round_begin {} {
  begin_trial
}
proc hook_eco_round_keep {} {
  end_trial -keep
}
proc hook_eco_round_undo {} {
  end_trial -undo
  return 1
}
