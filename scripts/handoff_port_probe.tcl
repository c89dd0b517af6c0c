# Slack at every port of the routed top at one corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(DATABASE)

# Sign-off's own constraints, or those of the timing view
if {$::env(MODE) eq "signoff"} {
    # Sign-off writes its constraints in ns and fF, and leaves out the derates
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(SDC)
    read_sdc $::env(DERATE_SDC)
} else {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)

set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]

# A budget of 0 from the clock edge at the pin leaves the view's own figures in the slack
if {$::env(MODE) eq "view"} {
    foreach name $ports {
        if {$name in {clk axil_clk rst_n axil_rst_n}} continue
        set port [get_ports $name]
        set clock [expr {[string match s_axil_* $name] ? "axil_clk" : "clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

# Each input's worst endpoint at each bound, which sign-off's report may list under another start
set out [open $::env(OUT) w]
foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set ends {}
    foreach bound {max min} {
        set end -
        if {$direction eq "input" && $::env(MODE) eq "signoff"} {
            set path [find_timing_paths -from $port -path_delay $bound -group_path_count 1]
            if {[llength $path]} { set end [get_full_name [get_property [lindex $path 0] endpoint]] }
        }
        lappend ends $end
    }
    puts $out "port\t$name\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]\t[join $ends \t]"
}
close $out
