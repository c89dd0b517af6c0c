name,figure,value
atu_tile,bench_cycles_per_token,4.0239
atu_tile,bench_lanes,2
atu_tile,bench_virus_end_ns,13806
atu_tile,bench_virus_start_ns,100.913
atu_tile,cell_area_um2,6526.94
atu_tile,core_area_um2,8966.7
atu_tile,die_area_um2,9406.43
atu_tile,excepted_endpoints,0
atu_tile,exceptions,2
atu_tile,hold_slack_ns,0.009162
atu_tile,period_ns,0.8333
atu_tile,power_mw,17.7722
atu_tile,setup_slack_ns,0.033521
atu_tile,synth_cells,37082
atu_tile,timed_endpoints,29968
atu_tile,wire_length_um,222910
atu_top,bench_cycles_per_token,4.0239
atu_top,bench_lanes,2
atu_top,bench_virus_end_ns,13806
atu_top,bench_virus_start_ns,100.913
atu_top,cell_area_um2,11385.5
atu_top,core_area_um2,35020
atu_top,cycles_per_token_times_lanes,8.0478
atu_top,die_area_um2,120291
atu_top,excepted_endpoints,8
atu_top,exceptions,9
atu_top,hold_slack_ns,0.006763
atu_top,max_delays_ns,24.9998
atu_top,period_ns,0.8333
atu_top,power_mw,168.03
atu_top,setup_slack_ns,0
atu_top,synth_cells,46529
atu_top,timed_endpoints,70586
atu_top,wire_length_um,1.03132e+06
