# Clock arrivals on the routed layout
#
# The clock tree stage set three things on placement estimates, and the
# routed spine puts clk 30 to 90 ps later than those at both corners:
# - the delay chains ahead of the clk trunk's taps (below);
# - the chain at the axil_clk root, which brings axil_clk to the mean arrival
#   of its clk partners;
# - the delay buffers ahead of each tile's clock pin, which bring the tile's
#   registers to the top's registers that exchange data with it.
# All three are set again here on extracted parasitics, each to the number of
# buffers that brings it nearest at the slow and the fast corner alike.
# The open tools extract here, with the kit's via resistances, since the
# layout tool's extraction leaves those out and read clk about 18 ps early.

source flow/clock_alignment.tcl
clock_parasitics
set block [ord::get_db_block]
set delay_cell [lindex $::env(CTS_BUFFERS) 0]

# Taps of the clk trunk
#
# The clock tree stage evens the taps out on placement estimates, but the
# routed trunk and the crowded middle taps' trees came out 30 to 65 ps apart
# in trials. Each tap's delay chain is set again here: the number of
# ROUTED_TAP_DELAY_CELL, and at most one other cell of those already in the
# chains, that brings its registers nearest the latest tap's at both
# corners. The new wires are routed and extracted before the axil_clk chain
# and the tiles are aligned to the registers below.
set taps [tap_nets]
set members [dict create]
foreach net $taps { dict set members [$net getName] [tap_registers $net] }
set means [dict map {name registers} $members {
    set corner_means {}
    foreach corner $corners { dict set corner_means $corner [mean_arrival clk $corner $registers] }
    set corner_means
}]
set targets {}
foreach corner $corners {
    dict set targets $corner [tcl::mathfunc::max {*}[lmap {name mean} $means { dict get $mean $corner }]]
}
set tap_steps [tap_delay_steps $corners]
set tap_changes {}
foreach net $taps {
    set name [$net getName]
    set gaps [dict map {corner mean} [dict get $means $name] { expr {$mean - [dict get $targets $corner]} }]
    lassign [best_change $gaps [dict get $tap_steps $::env(ROUTED_TAP_DELAY_CELL)] $tap_steps \
        [expr {-[llength [tap_delays $net]]}]] count extra worst
    puts [format "%s: %s, %+d delay buffers%s, worst gap expected %.1f ps" $name [format_gaps $gaps] $count \
        [expr {$extra eq "" ? "" : " and one $extra"}] $worst]
    if {$count != 0 || $extra ne ""} { dict set tap_changes $name [list $count $extra] }
}
if {[dict size $tap_changes]} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    set touched {}
    dict for {name change} $tap_changes {
        lassign $change count extra
        set net [$block findNet $name]
        for {set i 0} {$i < abs($count)} {incr i} {
            if {$count > 0} {
                add_tap_delay $net $::env(ROUTED_TAP_DELAY_CELL)
            } else {
                remove_tap_delay $net
            }
        }
        if {$extra ne ""} { add_tap_delay $net $extra }
        # Every net of the chain, from the pair driver's output to the tap
        lappend touched [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        foreach inst [tap_delays $net] { lappend touched [[$inst findITerm A] getNet] }
    }
    detailed_placement
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64
    clock_parasitics
    foreach net $taps {
        set registers [dict get $members [$net getName]]
        puts "[$net getName] as routed: [join [lmap corner $corners { format "%.1f ps at %s" [mean_arrival clk $corner $registers] $corner }] {, }]"
    }
}

# axil_clk chain: gap and delay of one chain buffer at each corner
set core_partners [axil_core_partners]
set chain [get_cells axil_clk_delay*]
set port_net [[$block findBTerm axil_clk] getNet]
set steps {}
set gaps {}
foreach corner $corners {
    set step 0.0
    foreach cell $chain {
        set step [expr {$step + [pin_arrival [get_pins -of_objects $cell -filter "direction == output"] $corner] \
            - [pin_arrival [get_pins -of_objects $cell -filter "direction == input"] $corner]}]
    }
    dict set steps $corner [expr {$step / [llength $chain]}]
    dict set gaps $corner [expr {[mean_arrival axil_clk $corner] - [mean_arrival clk $corner $core_partners]}]
    puts [format "axil_clk at %s: %+.1f ps from its clk partners, %.1f ps a chain buffer" \
        $corner [dict get $gaps $corner] [dict get $steps $corner]]
}
# The chain's buffers scale between the corners more than the wire-laden
# clk trunk does, so one buffer of another cell from the taps' chains may
# trim the last step
lassign [best_change $gaps $steps $tap_steps [expr {1 - [llength $chain]}]] chain_change chain_extra worst
puts [format "axil_clk: %+d chain buffers%s, worst gap expected %.1f ps" $chain_change \
    [expr {$chain_extra eq "" ? "" : " and one $chain_extra"}] $worst]

# Tiles
set insertion [tile_insertion]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getName] }
}
set tile_changes {}
foreach name $tiles {
    set tile_gaps [tile_gaps $name $corners $insertion]
    lassign [best_count $tile_gaps $steps [expr {-[tile_delay_count $name]}]] count worst
    puts [format "%s: %s, %+d buffers, worst gap expected %.1f ps" $name \
        [join [lmap {corner gap} $tile_gaps { format "%+.1f ps at %s" $gap $corner }] ", "] $count $worst]
    if {$count != 0} { dict set tile_changes $name $count }
}

# Edits, then detailed placement of the new cells alone and routing of the
# touched nets
if {$chain_change != 0 || $chain_extra ne "" || [dict size $tile_changes]} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    set touched {}

    set head [[lindex [$port_net getITerms] 0] getInst]
    set location [lmap coordinate [$head getLocation] { expr {$coordinate / 1000.0} }]
    for {set i 0} {$i < $chain_change} {incr i} {
        lappend touched $port_net
        insert_buffer -buffer_cell $::env(AXIL_DELAY_CELL) -net [$port_net getName] -location $location \
            -buffer_name axil_clk_delay -net_name axil_clk_delay
        foreach iterm [$port_net getITerms] {
            set net [[[$iterm getInst] findITerm Y] getNet]
            $net setSigType CLOCK
            lappend touched $net
        }
    }
    for {set i 0} {$i > $chain_change} {incr i -1} {
        set head [[lindex [$port_net getITerms] 0] getInst]
        set output [[$head findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $port_net
            }
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        lappend touched $port_net
    }
    if {$chain_extra ne ""} {
        lappend touched $port_net
        insert_buffer -buffer_cell $chain_extra -net [$port_net getName] -location $location \
            -buffer_name axil_clk_delay -net_name axil_clk_delay
        foreach iterm [$port_net getITerms] {
            set net [[[$iterm getInst] findITerm Y] getNet]
            $net setSigType CLOCK
            lappend touched $net
        }
    }

    dict for {name count} $tile_changes {
        if {$count > 0} {
            lappend touched {*}[add_tile_delay $name $count $delay_cell]
        } else {
            lappend touched {*}[remove_tile_delay $name [expr {-$count}]]
        }
    }

    detailed_placement
    # A delay buffer taken out above is no longer in the block
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64

    # Gaps as routed now
    clock_parasitics
    foreach corner $corners {
        puts [format "axil_clk at %s: %+.1f ps from its clk partners, as routed" $corner \
            [expr {[mean_arrival axil_clk $corner] - [mean_arrival clk $corner $core_partners]}]]
    }
    foreach name $tiles {
        puts "$name as routed: [join [lmap {corner gap} [tile_gaps $name $corners $insertion] { format "%+.1f ps at %s" $gap $corner }] {, }]"
    }
}

# Clock gates
#
# The tree builder balances each gate's registers against the free registers
# on placement estimates. Routed, the trunk's wires carry about 1.7 times
# their estimated delay, unevenly from branch to branch, and a gate's
# registers came out up to 40 ps late or 20 ps early at SS. Here, in rounds
# on the open tools' extraction, each gate further off than
# ROUTED_GATE_TOLERANCE takes the move that brings it nearest (see
# balance_gates); its new wires are routed and measured before the next
# round. Only the last round leaves a gate's place in the tree as it is.
balance_gates_routed
