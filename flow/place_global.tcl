# First global placement, then scan chains stitched by location

source flow/load.tcl

# With PLACE_REPAIR_OVERFLOW at 0 the placer leaves buffering to repair
set repair {}
if {[info exists ::env(PLACE_REPAIR_OVERFLOW)]} {
    set repair [list -keep_resize_below_overflow $::env(PLACE_REPAIR_OVERFLOW)]
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$repair
if {$::env(PLACE_GUIDE) ne ""} {
    source $::env(PLACE_GUIDE)
}

source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) {*}$repair

save_stage 2_global
