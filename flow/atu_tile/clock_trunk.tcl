# Tile clk trunk
#
# clk enters at the middle of the west edge. A root driver at the core's
# centre feeds two taps in each quarter of the core: a register tap, below
# which the tree builder builds the free registers' tree, and a gate tap that
# drives the quarter's clock gates directly, since a gated register sits a gate and the
# gate's tree below the gate, where a free register sits a tree below its
# tap. About two thirds of the tile's registers are gated.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter_width [expr {([$core xMax] - [$core xMin]) / 2.0}]
set quarter_height [expr {([$core yMax] - [$core yMin]) / 2.0}]

set port [$block findBTerm clk]
set port_net [$port getNet]
set trunk_cell [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
if {$trunk_cell eq "NULL"} { error "no cell $::env(TRUNK_BUFFER)" }
set trunk_nets {}

# Supply straps
#
# A trunk driver draws more current than any other cell of the tile, and all
# of it runs along the M1 and M2 rails of its row to the via stacks under the
# straps of TRUNK_STRAP_LAYER on either side. Sign-off's IR check put the
# tile's worst VSS drop at gate taps that stood in the middle of the gap
# between two VSS straps, at a VDD strap. Each driver now stands midway
# between a VSS strap and the VDD strap next to it, so that neither rail
# carries its current further than half that gap, and stays there (FIRM)
# while the other cells are legalized around it.
set strap_middles {}
set straps {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(TRUNK_STRAP_LAYER)} continue
            if {[$box getDX] >= [$box getDY]} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $supply]
        }
    }
}
set straps [lsort -integer -index 0 $straps]
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    if {[lindex $left 1] ne [lindex $right 1]} {
        lappend strap_middles [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
    }
}
if {![llength $strap_middles]} { error "clk trunk: no VDD and VSS straps on $::env(TRUNK_STRAP_LAYER)" }

# The legal place, in the row nearest y, of a trunk driver whose centre is
# nearest the point midway between straps that is nearest x. The detailed
# placer moves no fixed cell, so a row where the driver would cover a tap cell
# or another driver is skipped for the next nearest.
proc trunk_place {inst x y} {
    global block strap_middles
    set master [$inst getMaster]
    set middle [lindex $strap_middles 0]
    foreach candidate $strap_middles {
        if {abs($candidate - $x) < abs($middle - $x)} { set middle $candidate }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [$row getSpacing]
        set left [expr {[$box xMin] + round(($middle - [$master getWidth] / 2.0 - [$box xMin]) / double($site)) * $site}]
        set right [expr {$left + [$master getWidth]}]
        set free 1
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED}} { continue }
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
                [$other_box xMin] < $right && [$other_box xMax] > $left} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "clk trunk: no free row for [$inst getName]"
}

# One trunk buffer near (x, y) driving a new net
proc trunk_buffer {name x y input_net} {
    global trunk_cell trunk_nets block
    set inst [odb::dbInst_create $block $trunk_cell $name]
    trunk_place $inst $x $y
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    lappend trunk_nets $net
    return $net
}

# Clock gates to their registers
#
# Each gate moves to the median of its registers, so that its own tree stays
# short; the enable takes the wire.
#
# The RTL instantiates the kit's smallest gate; each takes GATE_CELL, whose
# delay to the top of the gate's tree is shorter.
set gate_cell [[ord::get_db] findMaster $::env(GATE_CELL)]
if {$gate_cell eq "NULL"} { error "no cell $::env(GATE_CELL)" }
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} continue
    if {![$inst swapMaster $gate_cell]} { error "[$inst getName] cannot take $::env(GATE_CELL)" }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $inst setPlacementStatus PLACED
    incr moved_gates
}
puts "clk trunk: $moved_gates clock gates of $::env(GATE_CELL) moved to the median of their registers"

# Sinks of clk before the trunk
set sinks [$port_net getITerms]

# Root and taps. Each quarter's registers go to a register tap at their
# median, which shortens the tap's wires where the registers crowd into part
# of the quarter. Its gates are halved by place until no group has more than
# GATE_TAP_SIZE, and each group goes to a gate tap at its median.
set root [trunk_buffer clk_trunk $center_x $center_y $port_net]
set members [dict create]
set gates [dict create]
foreach iterm $sinks {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set quarter [expr {$y < $center_y ? "s" : "n"}][expr {$x < $center_x ? "w" : "e"}]
    if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
        dict lappend gates $quarter $iterm
    } else {
        dict lappend members ${quarter}_tap $iterm
    }
}
proc location {iterm index} { lindex [[$iterm getInst] getLocation] $index }
proc halve {iterms} {
    if {[llength $iterms] <= $::env(GATE_TAP_SIZE)} { return [list $iterms] }
    set xs [lmap iterm $iterms { location $iterm 0 }]
    set ys [lmap iterm $iterms { location $iterm 1 }]
    set ::axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command {apply {{a b} { expr {[location $a $::axis] - [location $b $::axis]} }}} $iterms]
    set half [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 [expr {$half - 1}]]] [halve [lrange $sorted $half end]]
}
dict for {quarter iterms} $gates {
    set index 0
    foreach group [halve $iterms] {
        dict set members $quarter${index}_gates $group
        incr index
    }
}
set tap_nets {}
set register_taps {}
set gates_to_taps 0
foreach name [lsort [dict keys $members]] {
    set iterms [dict get $members $name]
    set xs [lsort -integer [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]]
    set ys [lsort -integer [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]]
    set middle [expr {[llength $iterms] / 2}]
    set net [trunk_buffer clk_trunk_$name [lindex $xs $middle] [lindex $ys $middle] $root]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        # Each gate moves towards its gate tap until it is at most
        # GATE_TAP_REACH (um) from it, so that the tap's own net stays short
        # and sharp, and the gate's tree takes the rest of the way to its
        # registers.
        if {[string match *_gates $name]} {
            lassign [[$iterm getInst] getLocation] gx gy
            set dx [expr {$gx - [lindex $xs $middle]}]
            set dy [expr {$gy - [lindex $ys $middle]}]
            set distance [expr {abs($dx) + abs($dy)}]
            set reach [dbu $::env(GATE_TAP_REACH)]
            if {$distance > $reach} {
                set scale [expr {$reach / double($distance)}]
                [$iterm getInst] setLocation [expr {round([lindex $xs $middle] + $dx * $scale)}] \
                    [expr {round([lindex $ys $middle] + $dy * $scale)}]
                incr gates_to_taps
            }
        }
    }
    lappend tap_nets $net
    if {[string match *_tap $name]} { lappend register_taps $net }
    set box [[$net getFirstDriverInst] getBBox]
    puts [format "clk trunk: tap %s for sinks at (%.1f, %.1f) um, driver centre at (%.2f, %.2f) um, %d sinks" [$net getName] \
        [expr {[lindex $xs $middle] / double($dbu)}] [expr {[lindex $ys $middle] / double($dbu)}] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [llength $iterms]]
}
puts "clk trunk: [llength $trunk_nets] nets, [llength $tap_nets] taps, $::env(TRUNK_BUFFER), $gates_to_taps gates moved within $::env(GATE_TAP_REACH) um of their taps"
