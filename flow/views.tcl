# Abstract and timing view of the tile, for the top, one corner a session.
# The constraints read here leave out the port driving cells, which the
# timing model would otherwise count into every arc.

source flow/load.tcl
if {![info exists ::parasitics]} {
    estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
    write_timing_model -library_name $::env(TOP) $views/$::env(TOP).lib
} else {
    write_timing_model -library_name $::env(TOP) $views/$::env(TOP)_$corner.lib
}
