# Shift mode on the routed layout, with the scan enable held high as sign-off
# times it, and hold repaired on extracted parasitics where it misses

source flow/load.tcl
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

routed_hold_repair
check_placement

save_stage 5_4_shift
