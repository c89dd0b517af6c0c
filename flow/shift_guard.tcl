# Functional setup after the shift stage
#
# This stage runs only where SHIFT_GUARD is set, and no level sets it since
# the shift constraints stopped the shift stage's hold cells on the key and
# value inputs (run record Shift-mode hold on the stream inputs).
#
# The shift stage repairs hold with the shift constraints alone. In a
# release-1.5 trial the key and value capture registers read -0.1 ps of hold
# in shift mode against 17.5 ps in functional mode (two readings of two
# layouts, not a difference of the modes), and the shift stage's hold cells
# on the key stream's inputs sat on nets that feed both the tiles' capture
# registers and the sequencer, whose inputs then missed functional setup at
# SS by up to 25 ps. Here, on a fresh extraction by the open tools and the
# functional constraints, each path that misses setup and runs through cells
# that the shift stage added for other registers takes a branch of its own
# around them: its pin after the last such cell moves to the net ahead of
# the first. The registers that needed the cells keep them. Where the cells
# stand right ahead of the missing register itself (added for its own shift
# hold), the one with the most shift hold to spare comes out, if any has
# some. The final reports time both modes again on the result.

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
foreach line [split [read $list] \n] {
    if {[llength $line] == 2} { dict set added [lindex $line 0] [lindex $line 1] }
}
close $list
# The added cells of a run from FIRST to LAST on a path, with their spare
proc run_cells {pins first last} {
    set cells {}
    set inside 0
    foreach item $pins {
        set inst [lindex $item 1]
        if {$inst eq $first} { set inside 1 }
        if {$inside && [dict exists $::added $inst] && ![dict exists $cells $inst]} {
            dict set cells $inst [dict get $::added $inst]
        }
        if {$inst eq $last} break
    }
    return $cells
}
puts "shift guard: the shift stage added [dict size $added] cells"

guard_parasitics
set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
puts "shift guard: [llength $ends] functional endpoints miss setup"
# Every path is read before anything changes, since a change leaves the
# timer's paths stale
set moves {}
set removals {}
foreach end $ends {
    # The path's pins, each with its instance where it has one
    set pins {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cells [get_cells -quiet -of_objects $pin]
        lappend pins [list [get_property $pin lib_pin_name] [expr {[llength $cells] ? [get_full_name $cells] : ""}]]
    }
    set label [format "%s (%.1f ps)" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    # Runs of added cells, each with the pin after it
    set index 0
    while {$index < [llength $pins]} {
        lassign [lindex $pins $index] terminal inst
        if {$inst eq "" || ![dict exists $added $inst]} { incr index; continue }
        set first $inst
        set last $inst
        while {$index < [llength $pins]} {
            lassign [lindex $pins $index] terminal inst
            if {$inst eq "" || ![dict exists $added $inst]} break
            set last $inst
            incr index
        }
        if {$index >= [llength $pins]} break
        lassign [lindex $pins $index] load_terminal load_inst
        if {$load_inst eq ""} { incr index; continue }
        if {$index == [llength $pins] - 1} {
            # Cells right ahead of the path's own endpoint were added for
            # that register's own shift hold. Of those, the one with the most
            # shift hold to spare comes out, where that spare (its hold slack
            # in shift mode less its own delay at FF, as the shift stage read
            # them) is at least 0.
            set best ""
            dict for {name spare} [run_cells $pins $first $last] {
                if {$spare >= 0 && ($best eq "" || $spare > [lindex $best 1])} { set best [list $name $spare] }
            }
            if {$best ne ""} { lappend removals [list $label {*}$best] }
        } else {
            lappend moves [list $label $load_inst $load_terminal $first $last]
        }
        incr index
    }
}

set touched {}
set moved 0
set removed 0
foreach move $moves {
    lassign $move label load_inst load_terminal first last
    set head [$block findInst $first]
    set load [$block findInst $load_inst]
    if {$head eq "NULL" || $load eq "NULL"} continue
    set input_net [[$head findITerm A] getNet]
    set iterm [$load findITerm $load_terminal]
    set old_net [$iterm getNet]
    if {$old_net eq $input_net} continue
    $iterm disconnect
    $iterm connect $input_net
    lappend touched [$input_net getName] [$old_net getName]
    incr moved
    puts "shift guard: $label: $load_inst/$load_terminal from ahead of $first, around $last"
}
foreach removal [lsort -unique $removals] {
    lassign $removal label name spare
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend touched [$input_net getName]
    incr removed
    puts [format "shift guard: %s: %s out, which had %.1f ps of shift hold to spare" $label $name $spare]
}
puts "shift guard: $moved pins moved around the shift stage's cells, $removed of its cells out"

if {$moved || $removed} {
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
