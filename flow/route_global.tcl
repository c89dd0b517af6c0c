# Global routing, with timing read on the routed estimates

source flow/load.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The lower layers lose more capacity to pin access and the grid's vias
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(OUT)/reports/5_1_grt
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the routed estimates. The tree stays as built.
#
# The constraints were read before any parasitics, so the register that the
# port budgets count from was picked on arrivals without wires. Read again
# where a level sets GRT_READ_CONSTRAINTS, they count from the mean arrival
# on the routed estimates. Hold is mended here to HOLD_MARGIN_ESTIMATED,
# which a level may set below 0 to mend only ends that miss. At the top,
# padding every narrow end to the margin on these estimates left most stream
# inputs with 40 to 70 ps of hold slack on the routed layout's extraction,
# thousands of cells that it did not need. The routed repair pads to
# HOLD_MARGIN.
estimate_parasitics -global_routing
set parasitics global_routing
if {[info exists ::env(GRT_READ_CONSTRAINTS)] && $::env(GRT_READ_CONSTRAINTS)} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
global_route -start_incremental
repair_timing -setup {*}$::repair_vt -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN_ESTIMATED)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

save_stage 5_1_grt
estimate_parasitics -global_routing
source flow/report.tcl
