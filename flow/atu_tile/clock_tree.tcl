# Tile clock tree: one tree from the west clock pin, small leaf clusters so
# that the leaf buffers follow the flops across the lanes, and a bound on skew
# that the tree builder may not spend on data paths. The port registers need
# their arrivals within 30 ps of the mean at sign-off.

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}[clock_tree_limits]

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
