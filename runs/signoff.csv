name,figure,value
asolo_ptb,bench_beat_rate_pct,100
asolo_ptb,bench_commit_burst_pct,100
asolo_ptb,bench_commit_sustained_pct,98.08
asolo_ptb,cell_area_um2,1.01459e+06
asolo_ptb,core_area_um2,2.93019e+06
asolo_ptb,die_area_um2,3.00631e+06
asolo_ptb,excepted_endpoints,18148
asolo_ptb,exceptions,15
asolo_ptb,hold_slack_ns,0.06056
asolo_ptb,max_delays_ns,40.9981
asolo_ptb,period_ns,7.2727
asolo_ptb,power_mw,41.7096
asolo_ptb,setup_slack_ns,0.390716
asolo_ptb,synth_cells,36789
asolo_ptb,timed_endpoints,49732
asolo_ptb,wire_length_um,4.38713e+06
asolo_ptb6,bench_beat_rate_pct,100
asolo_ptb6,bench_commit_burst_pct,100
asolo_ptb6,bench_commit_sustained_pct,98.08
asolo_ptb6,cell_area_um2,1.36222e+06
asolo_ptb6,core_area_um2,4.07496e+06
asolo_ptb6,die_area_um2,4.16408e+06
asolo_ptb6,excepted_endpoints,24224
asolo_ptb6,exceptions,15
asolo_ptb6,hold_slack_ns,0.107488
asolo_ptb6,max_delays_ns,40.9981
asolo_ptb6,period_ns,7.2727
asolo_ptb6,power_mw,53.4116
asolo_ptb6,setup_slack_ns,0.346344
asolo_ptb6,synth_cells,49326
asolo_ptb6,timed_endpoints,66422
asolo_ptb6,wire_length_um,6.18439e+06
asolo_ptb_150,bench_beat_rate_pct,100
asolo_ptb_150,bench_commit_burst_pct,100
asolo_ptb_150,bench_commit_sustained_pct,98.08
asolo_ptb_150,cell_area_um2,1.02122e+06
asolo_ptb_150,core_area_um2,2.93019e+06
asolo_ptb_150,die_area_um2,3.00631e+06
asolo_ptb_150,excepted_endpoints,18090
asolo_ptb_150,exceptions,15
asolo_ptb_150,hold_slack_ns,0.060515
asolo_ptb_150,max_delays_ns,39.1801
asolo_ptb_150,period_ns,6.6667
asolo_ptb_150,power_mw,45.0268
asolo_ptb_150,setup_slack_ns,0.349035
asolo_ptb_150,synth_cells,36254
asolo_ptb_150,timed_endpoints,49649
asolo_ptb_150,wire_length_um,4.3057e+06
asolo_ptb_b,bench_beat_rate_pct,100
asolo_ptb_b,bench_commit_burst_pct,100
asolo_ptb_b,bench_commit_sustained_pct,98.08
asolo_ptb_b,cell_area_um2,1.01459e+06
asolo_ptb_b,core_area_um2,2.93019e+06
asolo_ptb_b,die_area_um2,3.00631e+06
asolo_ptb_b,excepted_endpoints,18148
asolo_ptb_b,exceptions,15
asolo_ptb_b,hold_slack_ns,0.06056
asolo_ptb_b,max_delays_ns,40.9981
asolo_ptb_b,period_ns,7.2727
asolo_ptb_b,power_mw,41.711
asolo_ptb_b,setup_slack_ns,0.390694
asolo_ptb_b,synth_cells,36539
asolo_ptb_b,timed_endpoints,49736
asolo_ptb_b,wire_length_um,4.39055e+06
asolo_ptb_c,bench_beat_rate_pct,100
asolo_ptb_c,bench_commit_burst_pct,100
asolo_ptb_c,bench_commit_sustained_pct,98.08
asolo_ptb_c,cell_area_um2,1.01459e+06
asolo_ptb_c,core_area_um2,2.93019e+06
asolo_ptb_c,die_area_um2,3.00631e+06
asolo_ptb_c,excepted_endpoints,18148
asolo_ptb_c,exceptions,15
asolo_ptb_c,hold_slack_ns,0.06056
asolo_ptb_c,max_delays_ns,40.9981
asolo_ptb_c,period_ns,7.2727
asolo_ptb_c,power_mw,41.709
asolo_ptb_c,setup_slack_ns,0.390449
asolo_ptb_c,synth_cells,35966
asolo_ptb_c,timed_endpoints,49736
asolo_ptb_c,wire_length_um,4.39571e+06
