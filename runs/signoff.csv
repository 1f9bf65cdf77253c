name,figure,value
asolo_ptb,bench_beat_rate_pct,100
asolo_ptb,bench_commit_burst_pct,100
asolo_ptb,bench_commit_sustained_pct,98.08
asolo_ptb,cell_area_um2,997800
asolo_ptb,core_area_um2,2.93019e+06
asolo_ptb,die_area_um2,3.00631e+06
asolo_ptb,excepted_endpoints,17970
asolo_ptb,exceptions,13
asolo_ptb,hold_slack_ns,0.084511
asolo_ptb,max_delays_ns,27.2727
asolo_ptb,period_ns,7.2727
asolo_ptb,power_mw,40.5952
asolo_ptb,setup_slack_ns,0.640044
asolo_ptb,synth_cells,36429
asolo_ptb,timed_endpoints,49385
asolo_ptb,wire_length_um,4.47641e+06
asolo_ptb_b,bench_beat_rate_pct,100
asolo_ptb_b,bench_commit_burst_pct,100
asolo_ptb_b,bench_commit_sustained_pct,98.08
asolo_ptb_b,cell_area_um2,997800
asolo_ptb_b,core_area_um2,2.93019e+06
asolo_ptb_b,die_area_um2,3.00631e+06
asolo_ptb_b,excepted_endpoints,17970
asolo_ptb_b,exceptions,13
asolo_ptb_b,hold_slack_ns,0.084511
asolo_ptb_b,max_delays_ns,27.2727
asolo_ptb_b,period_ns,7.2727
asolo_ptb_b,power_mw,40.5975
asolo_ptb_b,setup_slack_ns,0.640044
asolo_ptb_b,synth_cells,36922
asolo_ptb_b,timed_endpoints,49389
asolo_ptb_b,wire_length_um,4.47928e+06
