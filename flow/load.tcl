# Libraries, design and constraints for one stage

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Stages from the clock tree on time the slow and the fast corner together,
# so that hold repair sees the fast cells.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] == 1} {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] { read_liberty $lib }
} else {
    define_corners slow fast
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIBS)] { read_liberty -corner fast $lib }
}

if {$::env(STAGE_INPUT) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $::env(STAGE_INPUT)
}

# Extracted parasitics go to every corner before the constraints are read,
# since the port budgets below count from the clock arrivals that they give.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {[llength $corners] == 1} {
        read_spef $::env(SPEF)
    } else {
        foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
    }
    set ::parasitics extracted
}

# Behind a built tree the port budgets count from the propagated arrivals,
# which the constraints work out when this flag is set.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
if {$::env(STAGE_INPUT) ne "netlist"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

source tools/layout.tcl
repair_effort

# Repair keeps each cell's threshold voltage unless VT_SWAP is set
set repair_vt [expr {[info exists ::env(VT_SWAP)] && $::env(VT_SWAP) ? {} : {-skip_vt_swap}}]

# Hold repair. Where a level names HOLD_CELLS, those delay cells are free for
# hold repair alone: one of them does the work of three or four small
# buffers, but the kit bars them everywhere else for their crowded pins.
proc repair_hold {{margin ""}} {
    if {$margin eq ""} { set margin $::env(HOLD_MARGIN) }
    set cells {}
    if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
        set cells [get_lib_cells $::env(HOLD_CELLS)]
        unset_dont_use $cells
    }
    repair_timing -hold {*}$::repair_vt -hold_margin $margin
    if {[llength $cells]} {
        set_dont_use $cells
    }
}

# Stage results
proc save_stage {name} {
    write_db $::env(OUT)/$name.odb
    write_def $::env(OUT)/$name.def
}
