# Asolo-PTB global placement
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# The target density sits a little above the utilization, so the lanes spread along their corridors.
# Where placement_routability is set, the placer also spreads cells out of regions that its own
# route estimate finds crowded.
global_placement -timing_driven {*}[expr {$placement_routability ? "-routability_driven" : ""}] \
  -density $placement_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
