# Slack at every port of one routed level at one corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(DATABASE)

# Sign-off's own constraints, or those of the timing view
set references {}
if {$::env(MODE) eq "signoff"} {
    # Sign-off's mean arrival at each reference register
    set means {}
    set facts [open $::env(FACTS)]
    while {[gets $facts line] >= 0} {
        set field [split $line \t]
        if {[lindex $field 0] eq "reference"} { dict set means [lindex $field 2] [lindex $field 3] }
    }
    close $facts

    # An output budget counts from the mean arrival at the reference register.
    # The timers read that register's arrival at different derates, so each
    # output delay is given here against the clock edge, less that mean.
    set source [open $::env(SDC)]
    set text [read $source]
    close $source
    set pattern {^set_output_delay (\S+) (-clock \[get_clocks \{[^\}]+\}\] -m(?:in|ax) -add_delay) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{([^\}]+)\}\])$}
    set lines {}
    foreach line [split $text \n] {
        if {[regexp $pattern $line -> delay options pin ports port]} {
            if {![dict exists $means $pin]} {
                puts "FAIL no mean arrival in $::env(FACTS) for the reference $pin"
                exit 1
            }
            dict set references $port $pin
            set line "set_output_delay [format %.6f [expr {$delay - [dict get $means $pin]}]] $options $ports"
        } elseif {[string match "set_output_delay*-reference_pin*" $line]} {
            puts "FAIL unparsed output delay: $line"
            exit 1
        }
        lappend lines $line
    }
    set rewritten [open $::env(OUT).sdc w]
    puts $rewritten [join $lines \n]
    close $rewritten

    # Sign-off writes its constraints in ns and fF, and leaves out the derates
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(OUT).sdc
    read_sdc $::env(DERATE_SDC)
} else {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)

# Each input of a cell alone, as sign-off times them
source tools/layout.tcl
signoff_delay_model

set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]

# A budget of 0 from the clock edge at the pin leaves the view's own figures in the slack
if {$::env(MODE) eq "view"} {
    foreach name $ports {
        if {$name in $::env(UNTIMED_PORTS)} continue
        set port [get_ports $name]
        set clock [expr {[string match $::env(AXIL_PORTS) $name] ? "axil_clk" : "clk"}]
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
    set reference [expr {[dict exists $references $name] ? [dict get $references $name] : "-"}]
    puts $out "port\t$name\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]\t[join $ends \t]\t$reference"
}

# Late and early arrival of the rising edge at each reference register
foreach pin [lsort -unique [dict values $references]] {
    set object [get_pins $pin]
    puts $out "reference\t$pin\t[get_property $object arrival_max_rise]\t[get_property $object arrival_min_rise]"
}
close $out
