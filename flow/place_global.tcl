# First global placement, then scan chains stitched by location

source flow/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {$::env(PLACE_GUIDE) ne ""} {
    source $::env(PLACE_GUIDE)
}

source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

save_stage 2_global
