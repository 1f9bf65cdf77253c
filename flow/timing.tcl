# Asolo-PTB placed timing
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_detail_place
estimate_parasitics -placement

set prefix [file join $reports 6_placed]
check_setup -verbose > $prefix.check_setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $prefix.setup_paths.rpt
report_checks -path_delay min -group_path_count 3 > $prefix.hold_paths.rpt
report_checks -path_delay max -format end -group_path_count 20 > $prefix.setup_ends.rpt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set handle [open $prefix.summary.rpt w]
puts $handle [format "setup_wns_ns %.4f" $wns]
puts $handle [format "setup_tns_ns %.4f" $tns]
puts $handle [format "hold_wns_ns %.4f" $hold]
close $handle
puts [format "placed timing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $wns $tns $hold]
report_clock_min_period
