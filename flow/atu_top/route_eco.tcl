# axil_clk against clk on the routed layout
#
# The chain at the axil_clk root was set on placement estimates, and the
# routed spine puts clk about 40 ps later than those at both corners. The
# chain's length is set again here on extracted parasitics: the number of
# chain buffers that brings the mean arrival of axil_clk nearest to that of
# its clk partners at the slow and the fast corner alike.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/5_3_balance.spef
foreach corner $corners { read_spef -corner $corner $::env(OUT)/5_3_balance.spef }

source flow/atu_top/clock_alignment.tcl
set core_partners [axil_core_partners]
set chain [get_cells axil_clk_delay*]
set block [ord::get_db_block]
set port_net [[$block findBTerm axil_clk] getNet]

# Gap and delay of one chain buffer at each corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}
set steps {}
set gaps {}
foreach corner $corners {
    set gap [expr {[mean_arrival axil_clk $corner] - [mean_arrival clk $corner $core_partners]}]
    set step 0.0
    foreach cell $chain {
        set step [expr {$step + [pin_arrival [get_pins -of_objects $cell -filter "direction == output"] $corner] \
            - [pin_arrival [get_pins -of_objects $cell -filter "direction == input"] $corner]}]
    }
    dict set steps $corner [expr {$step / [llength $chain]}]
    dict set gaps $corner $gap
    puts [format "axil_clk at %s: %.1f ps from its clk partners, %.1f ps a chain buffer" $corner $gap [dict get $steps $corner]]
}

set best 0
set best_worst inf
for {set added [expr {-[llength $chain] + 1}]} {$added <= 8} {incr added} {
    set worst [tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([dict get $gaps $corner] + $added * [dict get $steps $corner])} }]]
    if {$worst < $best_worst} {
        set best $added
        set best_worst $worst
    }
}
puts [format "axil_clk: %+d chain buffers, worst gap expected %.1f ps" $best $best_worst]

# New buffers go in at the port, on the chain's site; removed ones come off
# the chain's head. Only the touched nets are routed again.
set touched [list $port_net]
if {$best != 0} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set location [[[lindex [$port_net getITerms] 0] getInst] getLocation]
    set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
    for {set i 0} {$i < $best} {incr i} {
        set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [$port_net getName] -location $location \
            -buffer_name axil_clk_delay -net_name axil_clk_delay]
        foreach iterm [$port_net getITerms] {
            set net [[[$iterm getInst] findITerm Y] getNet]
            $net setSigType CLOCK
            lappend touched $net
        }
    }
    for {set i 0} {$i > $best} {incr i -1} {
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
