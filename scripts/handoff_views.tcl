# Hand-off views of one routed level at one corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(DATABASE)

# The port budgets count from the propagated mean arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)

# Each input of a cell alone, as sign-off times them
source tools/layout.tcl
signoff_delay_model

# Every net with a driver and a load must take its parasitics from sign-off's extraction
report_parasitic_annotation -report_unannotated

set out $::env(OUT_DIR)/$::env(LEVEL)
write_timing_model -library_name $::env(LEVEL) ${out}_$::env(CORNER).lib

# Abstract once, beside the slow corner
if {$::env(CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
}
