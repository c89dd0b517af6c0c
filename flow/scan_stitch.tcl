# Scan chains stitched by location, after the first global placement.
#
# A level's own scan flops are cut into SCAN_CHAINS groups of equal size,
# across rows (the tile, whose chains enter and leave on the west edge in
# their own band) or across columns (the top, whose chains enter and leave at
# the south end). Each group is walked out along one half and back along the
# other. At the top, chain c first passes chain c of every tile from north to
# south, then the top's flops of each clock in SCAN_CLOCK_ORDER. A lockup
# latch on the launching clock sits wherever the chain passes from one clock
# tree to another, since each tile has its own tree.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]

# The port or hierarchy that a clock pin hangs from, through clock gates and buffers
proc clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return [$inst getName] }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net on a chain element's output, made if it has none
proc output_net {from} {
    set net [$from getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_net_[incr ::scan_nets]"]
        $from connect $net
    }
    return $net
}

proc link {from to} {
    set net [output_net $from]
    if {[$to getNet] ne "NULL"} { $to disconnect }
    $to connect $net
}

# A lockup latch on the launching clock; returns its output
proc lockup {from clock_net chain} {
    set latch [odb::dbInst_create $::block $::lockup_master "scan_lockup_${chain}_[incr ::lockups]"]
    link $from [$latch findITerm D]
    [$latch findITerm CLK] connect $clock_net
    lassign [centre [$from getInst]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return [$latch findITerm Q]
}

# Order of one group: out along the first half and back along the second
proc walk {flops axis} {
    set along [expr {$axis eq "rows" ? 0 : 1}]
    set across [expr {1 - $along}]
    set keyed [lmap flop $flops { list [lindex [centre $flop] $across] [lindex [centre $flop] $along] $flop }]
    set keyed [lsort -integer -index 0 [expr {$axis eq "rows" ? "-decreasing" : "-increasing"}] $keyed]
    set half [expr {[llength $keyed] / 2}]
    set out [lsort -integer -index 1 -increasing [lrange $keyed 0 [expr {$half - 1}]]]
    set back [lsort -integer -index 1 -decreasing [lrange $keyed $half end]]
    lmap item [concat $out $back] { lindex $item 2 }
}

# Own scan flops by clock, each cut into one group a chain
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $by_clock] {
    if {$clock ni $::env(SCAN_CLOCK_ORDER)} { error "scan flops on clock $clock, which SCAN_CLOCK_ORDER leaves out" }
}
set axis $::env(SCAN_PARTITION)
set groups {}

# The clock gate that drives a flop's clock pin, or none
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match $::env(CLOCK_GATE_CELL) [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return none
}

# With SCAN_BRANCH_UNITS a chain's flops are walked unit by unit, a unit
# being the flops behind one clock gate or the free flops of one half of the
# core (the tile's register taps take a quarter each), units west to east,
# so that a shift path between two flops shares the branch of the clock tree
# below their gate or tap; only the hops between units part near the root.
proc branch_walk {flops axis} {
    set block_box [$::block getCoreArea]
    set middle [expr {([$block_box xMin] + [$block_box xMax]) / 2}]
    set units {}
    foreach flop $flops {
        set gate [clock_gate $flop]
        if {$gate eq "none"} { set gate [expr {[lindex [centre $flop] 0] < $middle ? "free west" : "free east"}] }
        dict lappend units $gate $flop
    }
    set keyed [lmap {unit members} $units {
        list [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex [centre $flop] 0 }]] / [llength $members]}] $unit
    }]
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend order {*}[walk [dict get $units [lindex $item 1]] $axis]
    }
    return $order
}

# With SCAN_GATE_GROUPS the flops behind each clock gate form one unit that
# goes whole to one chain, so that a shift path between two of them shares
# the gate's subtree. Each unit is walked out and back from its south end and
# joins its chain's outward walk where that walk passes the unit's south end.
# The free flops fill each chain up to its share, cut by columns as before.
proc gated_chains {flops chains} {
    set units {}
    set free {}
    foreach flop $flops {
        set gate [clock_gate $flop]
        if {$gate eq "none"} { lappend free $flop } else { dict lappend units $gate $flop }
    }
    set sizes [lsort -integer -index 1 -decreasing [lmap {gate members} $units { list $gate [llength $members] }]]
    set gated [lrepeat $chains 0]
    set assigned [lrepeat $chains {}]
    foreach item $sizes {
        lassign $item gate size
        set smallest 0
        for {set chain 1} {$chain < $chains} {incr chain} {
            if {[lindex $gated $chain] < [lindex $gated $smallest]} { set smallest $chain }
        }
        lset gated $smallest [expr {[lindex $gated $smallest] + $size}]
        lset assigned $smallest [concat [lindex $assigned $smallest] [list $gate]]
    }
    set count [llength $flops]
    set free [lmap item [lsort -integer -index 0 [lmap flop $free { list [lindex [centre $flop] 0] $flop }]] { lindex $item 1 }]
    set first 0
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set share [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
        set quota [expr {$chain == $chains - 1 ? [llength $free] - $first : max(0, $share - [lindex $gated $chain])}]
        set order [walk [lrange $free $first [expr {$first + $quota - 1}]] columns]
        incr first $quota
        set half [expr {[llength $order] / 2}]
        set out [lrange $order 0 [expr {$half - 1}]]
        set back [lrange $order $half end]
        set pending [lsort -integer -index 0 [lmap gate [lindex $assigned $chain] {
            list [tcl::mathfunc::min {*}[lmap flop [dict get $units $gate] { lindex [centre $flop] 1 }]] $gate
        }]]
        set walked {}
        foreach flop $out {
            set y [lindex [centre $flop] 1]
            while {[llength $pending] && [lindex $pending 0 0] <= $y} {
                lappend walked {*}[walk [dict get $units [lindex $pending 0 1]] columns]
                set pending [lrange $pending 1 end]
            }
            lappend walked $flop
        }
        foreach item $pending { lappend walked {*}[walk [dict get $units [lindex $item 1]] columns] }
        lappend result [concat $walked $back]
    }
    return $result
}

foreach clock $::env(SCAN_CLOCK_ORDER) {
    if {![dict exists $by_clock $clock]} continue
    set flops [dict get $by_clock $clock]
    if {[info exists ::env(SCAN_GATE_GROUPS)] && $::env(SCAN_GATE_GROUPS) && $axis eq "columns"} {
        set chain 0
        foreach order [gated_chains $flops $chains] {
            dict set groups $clock $chain $order
            incr chain
        }
        continue
    }
    set index [expr {$axis eq "rows" ? 1 : 0}]
    set order [expr {$axis eq "rows" ? "-decreasing" : "-increasing"}]
    set sorted [lmap item [lsort -integer -index 0 $order [lmap flop $flops { list [lindex [centre $flop] $index] $flop }]] { lindex $item 1 }]
    set count [llength $sorted]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $sorted $first $last]
        if {[info exists ::env(SCAN_BRANCH_UNITS)] && $::env(SCAN_BRANCH_UNITS)} {
            dict set groups $clock $chain [branch_walk $members $axis]
        } else {
            dict set groups $clock $chain [walk $members $axis]
        }
    }
}

# Hardened blocks, north first
set keyed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keyed [list [lindex [centre $inst] 1] $inst] }
}
set blocks [lmap item [lsort -integer -index 0 -decreasing $keyed] { lindex $item 1 }]

# Nets that drive the scan outputs before stitching
set old_outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend old_outputs [[$block findBTerm "scan_out\[$chain\]"] getNet]
}

# Stitch
set ::scan_nets 0
set ::lockups 0
set report [open $::env(OUT)/scan_chains.txt w]
set all_crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set from [$block findBTerm "scan_in\[$chain\]"]
    set from_clock none
    set from_clock_net NULL
    set length 0
    set elements {}
    set crossings 0
    set from_gate ""
    foreach tile $blocks {
        if {$from_clock ne "none"} {
            set from [lockup $from $from_clock_net $chain]
            lappend elements lockup
        }
        link $from [$tile findITerm "scan_in\[$chain\]"]
        set from [$tile findITerm "scan_out\[$chain\]"]
        set from_clock [$tile getName]
        set from_clock_net [[$tile findITerm clk] getNet]
        lappend elements [$tile getName]
    }
    foreach clock $::env(SCAN_CLOCK_ORDER) {
        if {![dict exists $groups $clock $chain]} continue
        foreach flop [dict get $groups $clock $chain] {
            set to [$flop findITerm SI]
            if {$from_clock ne "none" && $from_clock ne $clock} {
                set from [lockup $from $from_clock_net $chain]
                lappend elements lockup
            }
            link $from $to
            set gate [clock_gate $flop]
            if {$from_gate ne "" && $gate ne $from_gate} { incr crossings }
            set from_gate $gate
            set from [$flop findITerm QN]
            set from_clock $clock
            set from_clock_net [[$flop findITerm CLK] getNet]
            incr length
        }
        lappend elements "$clock:[llength [dict get $groups $clock $chain]]"
    }
    link $from [$block findBTerm "scan_out\[$chain\]"]
    puts $report "chain $chain: $length flops, [join $elements { }], $crossings hops between clock gates"
    incr all_crossings $crossings
}
puts $report "hops between clock gates: $all_crossings"
close $report

# Buffers that drove the scan outputs from a tie now drive nothing. Left in,
# each keeps a net under the port's name, which the netlist writes as a
# second driver of the port. The timing-driven placement removes them where
# it may change the netlist, so only a level that sets PLACE_REPAIR_OVERFLOW
# removes them here.
if {![info exists ::env(PLACE_REPAIR_OVERFLOW)]} { set old_outputs {} }
foreach net $old_outputs {
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend buffers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach inst $buffers {
        if {[string match BUF* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# Tie cells that held the scan outputs low drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}
global_connect
puts "scan: [exec cat $::env(OUT)/scan_chains.txt]"
