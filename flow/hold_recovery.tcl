# Hold cells that the routed clock no longer needs
#
# Hold repair runs before the routed clock steps even the taps and the
# tiles out, and those steps move registers' clocks by 20 to 60 ps, so some
# paths keep more hold padding than they need while their setup shrinks (in
# one release run, 37 key and value inputs of tiles 6 and 7 had 76 ps of
# hold at FF and missed setup at SS by up to 5 ps). A hold cell comes out
# where the worst hold slack through it, less its own delay at the fast
# corner, stays above HOLD_MARGIN and HOLD_RECOVERY_GUARD, the paths with
# the least setup slack first.

set block [ord::get_db_block]
proc timer_pin_of {inst terminal} { get_pins [$inst getName]/$terminal }
set floor [expr {$::env(HOLD_MARGIN) + $::env(HOLD_RECOVERY_GUARD)}]

set candidates {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    lappend candidates [list [get_property [timer_pin_of $inst A] slack_max] [$inst getName]]
}

set removed 0
set touched {}
foreach item [lsort -real -index 0 $candidates] {
    set inst [$block findInst [lindex $item 1]]
    set input_pin [timer_pin_of $inst A]
    set output_pin [timer_pin_of $inst Y]
    set hold [get_property $input_pin slack_min]
    set delay [expr {min([get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise], \
        [get_property $output_pin arrival_min_fall] - [get_property $input_pin arrival_min_fall])}]
    if {$hold - $delay < $floor} continue

    # The buffer's loads move to its input net
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]]} continue
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend touched [$input_net getName]
    incr removed
}
puts "hold recovery: $removed of [llength $candidates] hold cells removed"

# Their nets are routed again
if {$removed} {
    global_route -start_incremental
    # A net that fed one removed cell may itself have gone with the next
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64
}
