# Timing repair on the routed layout, on extracted parasitics at both corners

source flow/load.tcl
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

routed_timing_repair
check_placement

save_stage 5_3_eco
