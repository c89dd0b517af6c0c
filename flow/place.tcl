# Repair and legal placement, timed with ideal clocks

source flow/load.tcl

# A buffer at every switching port, so that the other level drives and loads
# one known cell. scan_en is held by case analysis in the constraints, which
# keeps it out of buffer_ports, but still needs its buffer tree to every scan
# enable and clock-gate test enable.
buffer_ports
estimate_parasitics -placement
repair_design_with_case_ports
detailed_placement

estimate_parasitics -placement
# The placement may aim further than the later stages, for the clock tree's
# skew and derates that it does not see yet
set margin [expr {[info exists ::env(PLACE_SETUP_MARGIN)] ? $::env(PLACE_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
# Where PLACE_SIZE_FIRST is set, sizes, thresholds and rebuilt logic go as
# far as they reach before any buffer is added
if {[info exists ::env(PLACE_SIZE_FIRST)] && $::env(PLACE_SIZE_FIRST)} {
    repair_timing -setup {*}$::repair_vt -setup_margin $margin -skip_buffering
}
repair_timing -setup {*}$::repair_vt -setup_margin $margin
detailed_placement
check_placement

save_stage 3_place
source flow/report.tcl
