name,figure,value
atu_tile,bench_cycles_per_token,4.0239
atu_tile,bench_lanes,2
atu_tile,bench_virus_end_ns,13806
atu_tile,bench_virus_start_ns,100.913
atu_tile,cell_area_um2,6505.55
atu_tile,core_area_um2,8966.7
atu_tile,die_area_um2,9406.43
atu_tile,excepted_endpoints,0
atu_tile,exceptions,2
atu_tile,hold_slack_ns,0.00877
atu_tile,period_ns,0.8333
atu_tile,power_mw,17.0883
atu_tile,setup_slack_ns,0.030108
atu_tile,synth_cells,36814
atu_tile,timed_endpoints,29892
atu_tile,wire_length_um,212935
atu_top,bench_cycles_per_token,4.0239
atu_top,bench_lanes,2
atu_top,bench_virus_end_ns,13806
atu_top,bench_virus_start_ns,100.913
atu_top,cell_area_um2,11226.7
atu_top,core_area_um2,35020
atu_top,cycles_per_token_times_lanes,8.0478
atu_top,die_area_um2,120291
atu_top,excepted_endpoints,8
atu_top,exceptions,9
atu_top,hold_slack_ns,0.005395
atu_top,max_delays_ns,24.9998
atu_top,period_ns,0.8333
atu_top,power_mw,162.087
atu_top,setup_slack_ns,0
atu_top,synth_cells,46922
atu_top,timed_endpoints,70590
atu_top,wire_length_um,1.03535e+06
