# Tile clock tree. clk runs from the west pin to a trunk of fixed drivers
# (clock_trunk.tcl), and the tree builder builds the local trees below its
# taps, within a bound on skew that it may not spend on data paths.

source flow/atu_tile/clock_trunk.tcl

# Local trees below the gates, and below the register taps. The gate taps
# drive their gates directly.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] ne "NULL"} { lappend gated_nets [[$output getNet] getName] }
}
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}[clock_tree_limits]]
clock_tree_synthesis -clk_nets $gated_nets {*}[local_tree_options] {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $register_taps { $net getName }] {*}[local_tree_options] {*}$tree_options

# With CTS_COLLAPSE_ROOTS set, the tree builder's root buffer behind every
# register tap and gate comes out (collapse_root in flow/clock_alignment.tcl)
if {$::env(CTS_COLLAPSE_ROOTS)} {
    set collapsed 0
    foreach net [concat $register_taps [lmap name $gated_nets { $block findNet $name }]] {
        incr collapsed [collapse_root $net]
    }
    puts "clock tree: $collapsed root buffers of the tree builder taken out behind taps and gates"
}

# Taps and gates to one another, on placement estimates
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_alignment.tcl
# The taps first, then each gate to the free registers: a late gate takes a
# larger cell, an early one delay buffers. (Sizing the gates before the taps
# were evened loaded the gate taps with the larger cells' pins and made every
# gate later.)
even_taps $tap_nets
# A gate that takes a larger cell loads its gate tap, which makes every other
# gate on that tap later; GATE_PASSES passes even each gate again against
# its neighbours' new cells.
for {set pass 1} {$pass <= $::env(GATE_PASSES)} {incr pass} {
    puts "even_gates: pass $pass"
    even_gates
}

# The trunk's drivers and the taps' delay buffers keep free sites on either
# side, as the clock buffers do
set_placement_padding -instances [get_cells clk_trunk*] -left $::env(CTS_PADDING) -right $::env(CTS_PADDING)

# Spread the large clock buffers
#
# The roots of the gated trees stand beside their clock gates in the middle of
# the value accumulators, up to eight BUFx12f in one strap pitch, and the IR
# drop map showed that window among the worst of the tile. Each large buffer
# within a spacing of another (in x and in y) moves out on rings of that
# spacing to the nearest free place, and the flow's detailed placement then
# legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(CTS_LARGE_SPACING) * $dbu)}]
set core [$block getCoreArea]
set kept {}
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(CTS_LARGE_BUFFERS)} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    # A trunk driver stays where the trunk put it (FIRM), and the others keep
    # their spacing from it
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend kept [list $x $y]
        continue
    }
    set place {}
    for {set ring 0} {$ring <= 4 && $place eq {}} {incr ring} {
        for {set dx -$ring} {$dx <= $ring && $place eq {}} {incr dx} {
            for {set dy -$ring} {$dy <= $ring && $place eq {}} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set cx [expr {$x + $dx * $spacing}]
                set cy [expr {$y + $dy * $spacing}]
                if {$cx < [$core xMin] || $cx + [$master getWidth] > [$core xMax]
                    || $cy < [$core yMin] || $cy + [$master getHeight] > [$core yMax]} continue
                set free 1
                foreach other $kept {
                    if {abs([lindex $other 0] - $cx) < $spacing && abs([lindex $other 1] - $cy) < $spacing} {
                        set free 0
                        break
                    }
                }
                if {$free} { set place [list $cx $cy] }
            }
        }
    }
    if {$place eq {}} { set place [list $x $y] }
    if {$place ne [list $x $y]} {
        $inst setLocation {*}$place
        incr moved
    }
    lappend kept $place
}
puts "clock tree: [llength $kept] large buffers, $moved moved apart"
