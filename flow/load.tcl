# Libraries, design and constraints for one stage

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

if {$::env(STAGE_INPUT) eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $::env(STAGE_INPUT)
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
if {$::env(STAGE_INPUT) ne "netlist"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Stage results
proc save_stage {name} {
    write_db $::env(OUT)/$name.odb
    write_def $::env(OUT)/$name.def
}
