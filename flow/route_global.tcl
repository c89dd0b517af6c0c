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
estimate_parasitics -global_routing
set parasitics global_routing
global_route -start_incremental
repair_timing -setup {*}$::repair_vt -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

save_stage 5_1_grt
estimate_parasitics -global_routing
source flow/report.tcl
