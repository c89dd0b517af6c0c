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

# Mean clock arrival at the block's registers, which the top aligns its
# registers to
if {[info exists ::clock_tree_built]} {
    set arrivals [lindex [clock_arrivals clk] 1]
    set insertion [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set file [open $views/$::env(TOP)_$corner.insertion w]
    puts $file [format %.2f $insertion]
    close $file
    puts [format "mean clock arrival at %d registers: %.1f ps" [dict size $arrivals] $insertion]
}
