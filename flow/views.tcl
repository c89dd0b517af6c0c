# Abstract and timing view of the placed tile, for the top, one corner a
# session. The constraints read here leave out the port driving cells, which
# the timing model would otherwise count into every arc.

source flow/load.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/$::env(TOP).lef
    write_timing_model -library_name $::env(TOP) $::env(OUT)/views/$::env(TOP).lib
} else {
    write_timing_model -library_name $::env(TOP) $::env(OUT)/views/$::env(TOP)_$corner.lib
}
