# Detailed routing on the global routes of the stage before

source flow/load.tcl
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(OUT)/reports/5_2_route
file mkdir $reports
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage 5_2_route
