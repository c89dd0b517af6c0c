# Clock arrivals on the routed layout
#
# Two things were set on placement estimates, and the routed spine puts clk
# 30 to 40 ps later than those at both corners:
# - the chain at the axil_clk root, which brings axil_clk to the mean arrival
#   of its clk partners;
# - each tile's clock pin, which the tree builder puts earlier than the spine
#   by the latest register's insertion delay in the tile's view, about 18 ps
#   more than the mean that the tile's port budgets count from.
# Both are set again here on extracted parasitics. A chain gets the number of
# buffers that brings it nearest at the slow and the fast corner alike; a
# tile that comes early gets buffers ahead of its clock pin and the lockup
# latches beside it.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/5_3_balance.spef
foreach corner $corners { read_spef -corner $corner $::env(OUT)/5_3_balance.spef }

source flow/atu_top/clock_alignment.tcl
set block [ord::get_db_block]
set delay_cell [lindex $::env(CTS_BUFFERS) 0]

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

# Buffers (at least minimum, at most 8) that bring the gaps at all corners
# nearest to 0, each buffer moving a corner's gap by its step
proc best_count {gaps steps minimum} {
    set best 0
    set best_worst inf
    for {set count $minimum} {$count <= 8} {incr count} {
        set worst [tcl::mathfunc::max {*}[lmap {corner gap} $gaps { expr {abs($gap + $count * [dict get $steps $corner])} }]]
        if {$worst < $best_worst} {
            set best $count
            set best_worst $worst
        }
    }
    list $best $best_worst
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
lassign [best_count $gaps $steps [expr {1 - [llength $chain]}]] chain_change worst
puts [format "axil_clk: %+d chain buffers, worst gap expected %.1f ps" $chain_change $worst]

# Tiles: what the tree left between each tile's clock pin and the top's
# registers that exchange data with it, against the tile's mean insertion
set tile_insertion {}
foreach {corner file} $::env(TILE_INSERTION_FILES) {
    dict set tile_insertion $corner [string trim [read [open $file]]]
}
set clk_sinks [::clock_arrival::sinks clk]
set tile_changes {}
foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock]} continue
    set name [$tile getName]
    set neighbours {}
    foreach cell [concat \
            [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -only_cells -flat] \
            [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only -only_cells -flat]] {
        dict set neighbours [get_full_name $cell] 1
    }
    set tile_gaps {}
    foreach corner $corners {
        set early_by [expr {[mean_arrival clk $corner $neighbours] - [pin_arrival [get_pins $name/clk] $corner] \
            - [dict get $tile_insertion $corner]}]
        dict set tile_gaps $corner [expr {-$early_by}]
    }
    lassign [best_count $tile_gaps $steps 0] count worst
    puts [format "%s: %s, %d buffers, worst gap expected %.1f ps" $name \
        [join [lmap {corner gap} $tile_gaps { format "%+.1f ps at %s" $gap $corner }] ", "] $count $worst]
    if {$count > 0} { dict set tile_changes $name $count }
}

# Edits, then detailed placement of the new cells alone and routing of the
# touched nets
if {$chain_change != 0 || [dict size $tile_changes]} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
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
        set clock_net [[[$block findInst $name] findITerm clk] getNet]
        set loads [list "$name/clk"]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $name \
                    && [string match $::env(LOCKUP_CELL) [[[$iterm getInst] getMaster] getName]]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set driver_location {}
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_location [lmap coordinate [[$iterm getInst] getLocation] { expr {$coordinate / 1000.0} }]
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend touched [[[$block findInst $name] findITerm clk] getNet]
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $loads] -location $driver_location \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            set net [[[$block findInst $name] findITerm clk] getNet]
            $net setSigType CLOCK
            lappend touched $net
        }
        puts "$name: [llength $loads] clock pins behind $count delay buffers"
    }

    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64
}

# Gaps as routed now
if {$chain_change != 0 || [dict size $tile_changes]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT)/5_3_balance.spef
    foreach corner $corners { read_spef -corner $corner $::env(OUT)/5_3_balance.spef }
    foreach corner $corners {
        puts [format "axil_clk at %s: %+.1f ps from its clk partners, as routed" $corner \
            [expr {[mean_arrival axil_clk $corner] - [mean_arrival clk $corner $core_partners]}]]
    }
    foreach tile [$block getInsts] {
        if {![[$tile getMaster] isBlock]} continue
        set name [$tile getName]
        set neighbours {}
        foreach cell [concat \
                [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -only_cells -flat] \
                [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only -only_cells -flat]] {
            dict set neighbours [get_full_name $cell] 1
        }
        puts "$name as routed: [join [lmap corner $corners { format "%+.1f ps at %s" [expr {[pin_arrival [get_pins $name/clk] $corner] \
            + [dict get $tile_insertion $corner] - [mean_arrival clk $corner $neighbours]}] $corner }] {, }]"
    }
}
