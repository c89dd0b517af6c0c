# clk trunk
#
# clk enters at the middle channel. The trunk halves the column of tiles at
# each level (four tiles a side, then pairs, then single tiles), so that every
# tap lies the same wire length and the same number of drivers from the port,
# north and south alike. Beside the middle of each tile stand a tap for the
# registers of that stretch of spine and one for its clock gates, and the
# tree builder adds the local trees below them. Each tile's clock pin hangs
# on the net that feeds its taps, ahead of them, because the tile's own
# insertion delay is longer than the local trees at the top.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Tiles, north first, and the spine's middle
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles $inst }
}
set tiles [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $tiles]
set tile_west [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
set trunk_x [expr {([[$block getCoreArea] xMin] + $tile_west) / 2}]
proc tile_center {tile} { expr {([[$tile getBBox] yMin] + [[$tile getBBox] yMax]) / 2} }

set port [$block findBTerm clk]
set port_net [$port getNet]
set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]

set trunk_cell [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_nets {}
set tap_nets {}
set tap_of_tile [dict create]

# One trunk buffer at (x, y) driving a new net
proc trunk_buffer {name x y input_net} {
    global trunk_cell trunk_nets block
    set inst [odb::dbInst_create $block $trunk_cell $name]
    $inst setLocation [expr {$x - [$trunk_cell getWidth] / 2}] [expr {$y - [$trunk_cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    lappend trunk_nets $net
    return $net
}

# A branch from (x, from_y) to to_y, with repeaters where it is longer than
# TRUNK_SEGMENT
proc trunk_branch {name from_y to_y input_net} {
    global trunk_x
    set length [expr {abs($to_y - $from_y)}]
    set pieces [expr {max(1, int(ceil($length / double([dbu $::env(TRUNK_SEGMENT)]))))}]
    set net $input_net
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set y [expr {$from_y + ($to_y - $from_y) * $piece / $pieces}]
        set net [trunk_buffer ${name}_repeater$piece $trunk_x $y $net]
    }
    return $net
}

# A tile's clock pin gets a driver of its own beside it, so that the
# trunk's wires end in the spine and the pin's own net stays short
proc tile_driver {name tile input_net} {
    global block
    set pin [$tile findITerm clk]
    set master [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "no location for [$tile getName]/clk" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[[$tile getBBox] xMin] - [dbu $::env(TILE_HALO)] - [$master getWidth]}] \
        [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $pin disconnect
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $pin connect $net
}

# Halve a group of tiles at a node. One tile left makes a tap, with the
# tile's clock pin on the net that feeds it.
proc trunk_node {name group from_y input_net} {
    global trunk_x tap_nets tap_of_tile
    set y [expr {round([tcl::mathop::+ {*}[lmap tile $group { tile_center $tile }]] / double([llength $group]))}]
    set net [trunk_branch $name $from_y $y $input_net]
    if {[llength $group] == 1} {
        set tile [lindex $group 0]
        tile_driver ${name}_tile $tile $net
        set tap [trunk_buffer ${name}_tap $trunk_x $y $net]
        lappend tap_nets $tap
        dict set tap_of_tile [$tile getName] [list $tap $net $name $y]
        return
    }
    set net [trunk_buffer $name $trunk_x $y $net]
    set half [expr {[llength $group] / 2}]
    trunk_node ${name}_0 [lrange $group 0 [expr {$half - 1}]] $y $net
    trunk_node ${name}_1 [lrange $group $half end] $y $net
}

# Clock gates to their registers
#
# Placement leaves a gate beside the flops that make its enable, which for
# the tiles' table payload and the far stages of the readout and table buses
# is up to 280 um from the registers it clocks. Each gate moves to the median
# of its registers, so that its own tree stays short, and the enable takes
# the long wire, with the cycle less the gate's lead over its registers.
set moved_gates 0
set moved_registers 0
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} continue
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
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_gates
    # A register far from the rest of its gate's registers would stretch the
    # gate's whole tree to reach it (one of tile 1's table registers sat
    # 380 um away, and its gate's registers came 140 ps late), so it joins
    # them, and its data wires take the distance.
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set register [$iterm getInst]
        if {abs([lindex [$register getLocation] 1] - $y) > [dbu $::env(GATE_REACH)]} {
            $register setLocation $x $y
            $register setPlacementStatus PLACED
            incr moved_registers
        }
    }
}
puts "clk trunk: $moved_gates clock gates moved to their registers, $moved_registers registers moved to their gates"

# Sinks of clk before the trunk
set sinks {}
foreach iterm [$port_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend sinks $iterm }
}

set root [trunk_buffer clk_trunk $trunk_x $port_y $port_net]
set half [expr {[llength $tiles] / 2}]
trunk_node clk_trunk_north [lrange $tiles 0 [expr {$half - 1}]] $port_y $root
trunk_node clk_trunk_south [lrange $tiles $half end] $port_y $root

# Each sink to the tap of the nearest tile. Clock gates go to a tap of
# their own beside it, fed from the same net, which drives the gates alone:
# a gate's registers sit one gate and its tree below the gate's pin, so the
# gates must be reached near the top of the local tree, and a shared tree
# buried them among the registers' leaf clusters (the middle taps' trees were
# eight levels deep).
set gate_nets {}
set counts [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set y [lindex [$inst getLocation] 1]
    set best ""
    foreach tile $tiles {
        set distance [expr {abs([tile_center $tile] - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $tile }
    }
    lassign [dict get $tap_of_tile [$nearest getName]] net feed name tap_y
    if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
        if {![dict exists $gate_nets $name]} {
            dict set gate_nets $name [trunk_buffer ${name}_gates $trunk_x $tap_y $feed]
        }
        set net [dict get $gate_nets $name]
    }
    $iterm disconnect
    $iterm connect $net
    dict incr counts [$net getName]
}
set tap_nets [concat $tap_nets [dict values $gate_nets]]
foreach net $tap_nets {
    set box [[[$net getFirstOutput] getInst] getBBox]
    puts [format "clk trunk: tap %s at y %.1f um, %d sinks" [$net getName] \
        [expr {[$box yMin] / double($dbu)}] [dict get $counts [$net getName]]]
}
puts "clk trunk: [llength $trunk_nets] nets, [llength $tap_nets] taps, $::env(TRUNK_BUFFER)"
