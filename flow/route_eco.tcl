# Timing repair on the routed layout, on extracted parasitics at both corners

source flow/load.tcl
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The scan enable is held low by case analysis, so the timer sees no slew on
# its buffer tree, which sign-off measures all the same. Lifted for this
# repair, the tree's nets are mended like any others'.
unset_case_analysis [get_ports scan_en]
if {[file exists flow/$::env(TOP)/route_eco.tcl]} {
    source flow/$::env(TOP)/route_eco.tcl
}
routed_timing_repair

# Hold cells that the routed clock steps left with more hold than they need,
# judged on a fresh extraction of the repaired layout: the repair leaves its
# own working parasitics in the session, on which the recovery read the key
# and value inputs at 20 ps of hold where the final extraction read 4.1 ps
if {[info exists ::env(HOLD_RECOVERY_GUARD)]} {
    source flow/clock_alignment.tcl
    clock_parasitics
    source flow/hold_recovery.tcl
}
check_placement

save_stage 5_3_eco
