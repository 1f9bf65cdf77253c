name,figure,value
asolo_ptb,bench_beat_rate_pct,100
asolo_ptb,bench_commit_burst_pct,100
asolo_ptb,bench_commit_sustained_pct,98.08
asolo_ptb,cell_area_um2,1.00758e+06
asolo_ptb,core_area_um2,2.93019e+06
asolo_ptb,die_area_um2,3.00631e+06
asolo_ptb,excepted_endpoints,17968
asolo_ptb,exceptions,13
asolo_ptb,hold_slack_ns,0.067624
asolo_ptb,max_delays_ns,27.2727
asolo_ptb,period_ns,7.2727
asolo_ptb,power_mw,42.4667
asolo_ptb,setup_slack_ns,0.505806
asolo_ptb,synth_cells,36429
asolo_ptb,timed_endpoints,49382
asolo_ptb,wire_length_um,4.3038e+06
asolo_ptb6,bench_beat_rate_pct,100
asolo_ptb6,bench_commit_burst_pct,100
asolo_ptb6,bench_commit_sustained_pct,98.08
asolo_ptb6,cell_area_um2,1.33891e+06
asolo_ptb6,core_area_um2,4.07496e+06
asolo_ptb6,die_area_um2,4.16408e+06
asolo_ptb6,excepted_endpoints,24010
asolo_ptb6,exceptions,13
asolo_ptb6,hold_slack_ns,0.101915
asolo_ptb6,max_delays_ns,27.2727
asolo_ptb6,period_ns,7.2727
asolo_ptb6,power_mw,50.121
asolo_ptb6,setup_slack_ns,0.343672
asolo_ptb6,synth_cells,48527
asolo_ptb6,timed_endpoints,66021
asolo_ptb6,wire_length_um,6.0838e+06
asolo_ptb_150,bench_beat_rate_pct,100
asolo_ptb_150,bench_commit_burst_pct,100
asolo_ptb_150,bench_commit_sustained_pct,98.08
asolo_ptb_150,cell_area_um2,1.01652e+06
asolo_ptb_150,core_area_um2,2.93019e+06
asolo_ptb_150,die_area_um2,3.00631e+06
asolo_ptb_150,excepted_endpoints,18038
asolo_ptb_150,exceptions,13
asolo_ptb_150,hold_slack_ns,0.058195
asolo_ptb_150,max_delays_ns,26.6667
asolo_ptb_150,period_ns,6.6667
asolo_ptb_150,power_mw,44.4562
asolo_ptb_150,setup_slack_ns,0.393309
asolo_ptb_150,synth_cells,36072
asolo_ptb_150,timed_endpoints,49491
asolo_ptb_150,wire_length_um,4.29925e+06
asolo_ptb_b,bench_beat_rate_pct,100
asolo_ptb_b,bench_commit_burst_pct,100
asolo_ptb_b,bench_commit_sustained_pct,98.08
asolo_ptb_b,cell_area_um2,1.00758e+06
asolo_ptb_b,core_area_um2,2.93019e+06
asolo_ptb_b,die_area_um2,3.00631e+06
asolo_ptb_b,excepted_endpoints,17968
asolo_ptb_b,exceptions,13
asolo_ptb_b,hold_slack_ns,0.067624
asolo_ptb_b,max_delays_ns,27.2727
asolo_ptb_b,period_ns,7.2727
asolo_ptb_b,power_mw,42.4686
asolo_ptb_b,setup_slack_ns,0.505815
asolo_ptb_b,synth_cells,36922
asolo_ptb_b,timed_endpoints,49386
asolo_ptb_b,wire_length_um,4.30658e+06
asolo_ptb_c,bench_beat_rate_pct,100
asolo_ptb_c,bench_commit_burst_pct,100
asolo_ptb_c,bench_commit_sustained_pct,98.08
asolo_ptb_c,cell_area_um2,1.00758e+06
asolo_ptb_c,core_area_um2,2.93019e+06
asolo_ptb_c,die_area_um2,3.00631e+06
asolo_ptb_c,excepted_endpoints,17968
asolo_ptb_c,exceptions,13
asolo_ptb_c,hold_slack_ns,0.067624
asolo_ptb_c,max_delays_ns,27.2727
asolo_ptb_c,period_ns,7.2727
asolo_ptb_c,power_mw,42.4655
asolo_ptb_c,setup_slack_ns,0.508014
asolo_ptb_c,synth_cells,35857
asolo_ptb_c,timed_endpoints,49386
asolo_ptb_c,wire_length_um,4.30886e+06
