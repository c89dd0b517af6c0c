# Top clock trees. clk runs from the middle channel along the spine in a
# trunk of fixed drivers (clock_trunk.tcl), and the tree builder builds the
# local trees below its taps.

source flow/atu_top/clock_trunk.tcl

# Local trees below the taps. The gates' own trees come first, so that each
# gate is a sink with the insertion delay of its tree when the taps' trees
# are balanced.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] ne "NULL"} { lappend gated_nets [[$output getNet] getName] }
}
set axil_net [[[$block findBTerm axil_clk] getNet] getName]
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}[clock_tree_limits]]
clock_tree_synthesis -clk_nets [concat $gated_nets $axil_net] {*}[local_tree_options] {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] {*}[local_tree_options] {*}$tree_options

# Lockup latches behind a tile
#
# The tree balances a lockup latch to the spine's flops, but the tile whose
# chain it ends clocks its last scan flop through its own insertion delay
# after its clock pin. The latch takes the net of that tile's clock pin
# instead, so that it is transparent in the low phase of the tile's own
# clock and the half-cycle path into the next tile starts from there.
proc scan_driver {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return NULL }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { return $inst }
        set input [$inst findITerm A]
        if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} { return NULL }
        set iterm $input
    }
}
# Each such latch also moves next to the buffer that drives that net, so
# that its clock wire stays short; detailed placement legalizes it below.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LOCKUP_CELL)} continue
    set tile [scan_driver [$inst findITerm D]]
    if {$tile eq "NULL"} continue
    set tile_clock [[$tile findITerm clk] getNet]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tile_clock
    foreach iterm [$tile_clock getITerms] {
        if {[$iterm isOutputSignal]} {
            $inst setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    incr moved
}
puts "lockup latches on the clock net of the tile before them: $moved"

# Taps to one another
#
# The tree builder balances each tap's tree on its own, and a gate tap's
# registers sit a gate and its tree below the gate, later than a register
# tap's. Delay buffers ahead of each earlier tap bring the mean arrival of
# its registers to that of the latest tap, on placement estimates
# (even_taps in flow/clock_alignment.tcl).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_alignment.tcl
even_taps $tap_nets

# axil_clk to the arrival of clk
#
# The small axil_clk tree comes out far earlier than clk, whose tree spans the
# spine. Its registers exchange data with core registers on every access, so
# a chain of buffers at its root delays it to the mean arrival of clk at
# those core registers, at the slow corner, on placement estimates. The two
# trees share no cell, so both latencies carry the full derate on these
# paths. The chain is of SLVT buffers, whose delay at FF against SS comes
# nearest that of the wire-laden clk trunk (LVT chains left axil_clk 30 ps
# early at FF in a trial). The routed layout's repair stage sets the chain's
# length again on extracted parasitics (flow/atu_top/route_eco.tcl).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/clock_alignment.tcl
set core_partners [axil_core_partners]
set target [mean_arrival clk slow $core_partners]

set port_net [[[ord::get_db_block] findBTerm axil_clk] getNet]
set box [[[ord::get_db_block] findBTerm axil_clk] getBBox]
set location [list [expr {[$box xMin] / 1000.0}] 2.0]
set delay_cell $::env(AXIL_DELAY_CELL)
set inserted 0
while {[set arrival [mean_arrival axil_clk slow]] < $target - 10 && $inserted < 64} {
    insert_buffer -buffer_cell $delay_cell -net [$port_net getName] -location $location \
        -buffer_name axil_clk_delay -net_name axil_clk_delay
    foreach iterm [$port_net getITerms] {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
    }
    incr inserted
    estimate_parasitics -placement
}
puts [format "axil_clk: %d delay buffers, mean arrival %.0f ps against %.0f ps of clk at %d core registers" \
    $inserted $arrival $target [dict size $core_partners]]

# Tiles to the top's registers
#
# The tree builder gives each tile's clock pin the insertion delay of the
# tile's view, which is the latest register's, about 18 ps more than the mean
# that the tile's port budgets count from, so every tile would come early.
# Delay buffers ahead of the clock pin (and of the lockup latches on its net)
# bring each tile's mean to that of the top's registers that exchange data
# with it, at both corners alike, before hold repair sees the tile.
set insertion [tile_insertion]
set steps {}
foreach corner [dict keys [clock_arrivals clk]] {
    set step 0.0
    set chain [get_cells axil_clk_delay*]
    foreach cell $chain {
        set step [expr {$step + [pin_arrival [get_pins -of_objects $cell -filter "direction == output"] $corner] \
            - [pin_arrival [get_pins -of_objects $cell -filter "direction == input"] $corner]}]
    }
    dict set steps $corner [expr {$step / max(1, [llength $chain])}]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set gaps [tile_gaps $name [dict keys $steps] $insertion]
    lassign [best_count $gaps $steps 0] count worst
    if {$count > 0} { add_tile_delay $name $count [lindex $::env(CTS_BUFFERS) 0] }
    puts [format "%s: %s, %d delay buffers, worst gap expected %.1f ps" $name \
        [join [lmap {corner gap} $gaps { format "%+.1f ps at %s" $gap $corner }] ", "] $count $worst]
}
estimate_parasitics -placement

# The trunk's drivers and the taps' delay buffers get the clock buffers'
# padding as well, so that the large drivers draw their current from rail
# that their neighbours leave them
set_placement_padding -instances [get_cells clk_trunk*] -left $::env(CTS_PADDING) -right $::env(CTS_PADDING)
