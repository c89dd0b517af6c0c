# Clock arrivals on the routed layout
#
# The clock tree stage set two things on placement estimates, and the routed
# spine puts clk 30 to 40 ps later than those at both corners:
# - the chain at the axil_clk root, which brings axil_clk to the mean arrival
#   of its clk partners;
# - the delay buffers ahead of each tile's clock pin, which bring the tile's
#   registers to the top's registers that exchange data with it.
# Both are set again here on extracted parasitics, each to the number of
# buffers that brings it nearest at the slow and the fast corner alike.
# The open tools extract here, with the kit's via resistances, since the
# layout tool's extraction leaves those out and read clk about 18 ps early.

# Parasitics of the routed layout by the open tools' extraction
# (flow/extract.tcl), for every corner
proc clock_parasitics {} {
    write_def $::env(OUT)/5_3_balance.def
    set ::env(DEF) $::env(OUT)/5_3_balance.def
    set ::env(SPEF) $::env(OUT)/5_3_balance.spef
    exec openroad -exit flow/extract.tcl > $::env(OUT)/5_3_balance_extract.log 2>@1
    read_clock_parasitics
}
proc read_clock_parasitics {} {
    foreach corner $::corners { read_spef -corner $corner $::env(OUT)/5_3_balance.spef }
}
clock_parasitics

source flow/atu_top/clock_alignment.tcl
set block [ord::get_db_block]
set delay_cell [lindex $::env(CTS_BUFFERS) 0]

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
lassign [best_count $gaps $steps [expr {1 - [llength $chain]}]] chain_change worst
puts [format "axil_clk: %+d chain buffers, worst gap expected %.1f ps" $chain_change $worst]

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
if {$chain_change != 0 || [dict size $tile_changes]} {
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
        insert_buffer -buffer_cell $delay_cell -net [$port_net getName] -location $location \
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
set rounds $::env(ROUTED_GATE_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    global_route -start_incremental
    lassign [balance_gates $corners [expr {$round < $rounds}]] touched resized
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    detailed_placement
    foreach name $locked { [$block findInst $name] setPlacementStatus PLACED }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {![llength $touched]} break
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64
    clock_parasitics
    report_gates $corners "as routed, round $round"
}
