name,figure,value
atu_tile,bench_cycles_per_token,4.0239
atu_tile,bench_lanes,2
atu_tile,bench_virus_end_ns,13806
atu_tile,bench_virus_start_ns,100.913
atu_tile,cell_area_um2,6531.36
atu_tile,core_area_um2,8966.7
atu_tile,die_area_um2,9406.43
atu_tile,excepted_endpoints,0
atu_tile,exceptions,2
atu_tile,hold_slack_ns,0.008224
atu_tile,period_ns,0.8333
atu_tile,power_mw,17.8648
atu_tile,setup_slack_ns,0.028877
atu_tile,synth_cells,37082
atu_tile,timed_endpoints,29968
atu_tile,wire_length_um,227882
