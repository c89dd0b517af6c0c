# Repair and legal placement, timed with ideal clocks

source flow/load.tcl

# A buffer at every switching port, so that the other level drives and loads
# one known cell. scan_en is held by case analysis in the constraints, which
# keeps it out of buffer_ports, but still needs its buffer tree to every scan
# enable and clock-gate test enable.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_vt_swap -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

save_stage 3_place
source flow/report.tcl
