name,figure,value
atu_tile,bench_cycles_per_token,4.0239
atu_tile,bench_lanes,2
atu_tile,bench_virus_end_ns,13806
atu_tile,bench_virus_start_ns,100.913
atu_tile,cell_area_um2,6557.19
atu_tile,core_area_um2,8966.7
atu_tile,die_area_um2,9406.43
atu_tile,excepted_endpoints,0
atu_tile,exceptions,2
atu_tile,hold_slack_ns,0.007727
atu_tile,period_ns,0.8333
atu_tile,power_mw,17.4303
atu_tile,setup_slack_ns,0.029409
atu_tile,synth_cells,36985
atu_tile,timed_endpoints,30028
atu_tile,wire_length_um,227129
atu_top,bench_cycles_per_token,4.0239
atu_top,bench_lanes,2
atu_top,bench_virus_end_ns,13806
atu_top,bench_virus_start_ns,100.913
atu_top,cell_area_um2,11741.3
atu_top,core_area_um2,35020
atu_top,cycles_per_token_times_lanes,8.0478
atu_top,die_area_um2,120291
atu_top,excepted_endpoints,8
atu_top,exceptions,9
atu_top,hold_slack_ns,0.005796
atu_top,max_delays_ns,24.9998
atu_top,period_ns,0.8333
atu_top,power_mw,166.776
atu_top,setup_slack_ns,0
atu_top,synth_cells,46529
atu_top,timed_endpoints,70586
atu_top,wire_length_um,1.02014e+06
