name,figure,value
asolo_ptb,bench_beat_rate_pct,100
asolo_ptb,bench_commit_burst_pct,100
asolo_ptb,bench_commit_sustained_pct,98.08
asolo_ptb,cell_area_um2,977737
asolo_ptb,core_area_um2,2.79982e+06
asolo_ptb,die_area_um2,2.87422e+06
asolo_ptb,excepted_endpoints,16898
asolo_ptb,exceptions,13
asolo_ptb,hold_slack_ns,0.085957
asolo_ptb,max_delays_ns,27.2727
asolo_ptb,period_ns,7.2727
asolo_ptb,power_mw,65.2375
asolo_ptb,setup_slack_ns,0.096671
asolo_ptb,synth_cells,43318
asolo_ptb,timed_endpoints,47775
asolo_ptb,wire_length_um,4.56271e+06
