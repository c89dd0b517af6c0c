# Functional setup after the shift stage
#
# The shift stage repairs hold with the shift constraints alone. In a
# release-1.5 trial the key and value capture registers read -0.1 ps of hold
# in shift mode against 17.5 ps in functional mode (why the modes differ by
# that much there was not measured), and the shift stage's hold cells on the
# key stream's inputs sat on nets that feed both the tiles' capture
# registers and the sequencer, whose inputs then missed functional setup at
# SS by up to 25 ps. Here, on a fresh extraction by the open tools and the
# functional constraints, each path that misses setup and runs through cells
# that the shift stage added for other registers takes a branch of its own
# around them: its pin after the last such cell moves to the net ahead of
# the first. The registers that needed the cells keep them, and cells right
# ahead of the missing register itself stay. The final reports time both
# modes again on the result.

source flow/load.tcl
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc guard_parasitics {} {
    write_def $::env(OUT)/5_5_guard_extract.def
    set ::env(DEF) $::env(OUT)/5_5_guard_extract.def
    set ::env(SPEF) $::env(OUT)/5_5_guard_extract.spef
    exec openroad -exit flow/extract.tcl > $::env(OUT)/5_5_guard_extract.log 2>@1
    foreach corner $::corners { read_spef -corner $corner $::env(OUT)/5_5_guard_extract.spef }
}

set added [dict create]
set list [open $::env(OUT)/5_4_shift_added.txt]
foreach name [split [read $list] \n] { if {$name ne ""} { dict set added $name 1 } }
close $list
puts "shift guard: the shift stage added [dict size $added] cells"

guard_parasitics
set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
puts "shift guard: [llength $ends] functional endpoints miss setup"
set touched {}
set moved 0
foreach end $ends {
    # The path's pins, each with its instance where it has one
    set pins {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cells [get_cells -quiet -of_objects $pin]
        lappend pins [list $pin [expr {[llength $cells] ? [get_full_name $cells] : ""}]]
    }
    # Runs of added cells, each with the pin after it
    set index 0
    while {$index < [llength $pins]} {
        lassign [lindex $pins $index] pin inst
        if {$inst eq "" || ![dict exists $added $inst]} { incr index; continue }
        set first $inst
        set last $inst
        while {$index < [llength $pins]} {
            lassign [lindex $pins $index] pin inst
            if {$inst eq "" || ![dict exists $added $inst]} break
            set last $inst
            incr index
        }
        if {$index >= [llength $pins]} break
        lassign [lindex $pins $index] load_pin load_inst
        # Cells right ahead of the path's own endpoint were added for that
        # register's own shift hold, and stay
        if {$load_inst eq "" || $index == [llength $pins] - 1} { incr index; continue }
        set input_net [[[$block findInst $first] findITerm A] getNet]
        set load [[$block findInst $load_inst] findITerm [get_property $load_pin lib_pin_name]]
        set old_net [$load getNet]
        if {$old_net ne $input_net} {
            $load disconnect
            $load connect $input_net
            lappend touched [$input_net getName] [$old_net getName]
            incr moved
            puts [format "shift guard: %s (%.1f ps) takes %s from ahead of %s, around %s" \
                [get_full_name [get_property $end endpoint]] [get_property $end slack] [get_full_name $load_pin] $first $last]
        }
        incr index
    }
}
puts "shift guard: $moved pins moved around the shift stage's cells"

if {$moved} {
    global_route -start_incremental
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64
}
check_placement

save_stage 5_5_guard
