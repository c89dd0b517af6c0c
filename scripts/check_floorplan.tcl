# Holds a placed level and the flow's settings to the floorplan and scan
# targets. Run by openroad on the level's DEF; exits 1 on any miss.

set failures 0
proc check {name ok detail} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

if {[catch {
    set level $::env(LEVEL)
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_def $::env(DEF)
    set limits [read [open signoff/$level.limits.toml]]
} message]} {
    puts "FAIL load             $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set cells {}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles $inst } else { lappend cells $inst }
}

# Outline
if {$level eq "atu_tile"} {
    set ratio [expr {$die_height / $die_width}]
    check outline [expr {abs($ratio - 2.0) < 0.002}] \
        [format "%.3f x %.3f um, height over width %.3f" $die_width $die_height $ratio]
}

# Tiles: eight in one column, R0, u_tile_0 at the north, narrow channels
set spans {}
set channels {}
if {$level eq "atu_top"} {
    set keyed {}
    foreach tile $tiles {
        regexp {(\d+)} [$tile getName] -> head
        lappend keyed [list $head $tile]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set tiles [lmap item $keyed { lindex $item 1 }]
    set column [expr {[llength $tiles] ? [[lindex $tiles 0] getBBox] : ""}]
    set wrong {}
    set previous ""
    set index 0
    foreach tile $tiles {
        set box [$tile getBBox]
        if {[lindex $keyed $index 0] != $index || [$tile getOrient] ne "R0" || [$box xMin] != [$column xMin]} {
            lappend wrong "[$tile getName] [$tile getOrient] at [um [$box xMin]]"
        }
        if {$previous ne "" && [$box yMax] > [$previous yMin]} { lappend wrong "[$tile getName] not south of the one before" }
        dict set spans $index [list [um [$box yMin]] [um [$box yMax]]]
        if {$previous ne ""} { dict set channels [expr {$index - 1}] [list [um [$box yMax]] [um [$previous yMin]]] }
        set previous $box
        incr index
    }
    check tiles [expr {[llength $tiles] == 8 && ![llength $wrong]}] \
        "[llength $tiles] tiles in one column, all R0, head 0 at the north: [lrange $wrong 0 3]"
    set gaps [lmap {index span} $channels { expr {[lindex $span 1] - [lindex $span 0]} }]
    check channels [expr {[llength $gaps] == 7 && [tcl::mathfunc::max {*}$gaps] <= $::env(CHANNEL_LIMIT)}] \
        "widest [format %.3f [tcl::mathfunc::max 0 {*}$gaps]] um, limit $::env(CHANNEL_LIMIT) um"
    set spine_east [expr {[um [$column xMin]] - $::env(TILE_HALO)}]
}

# Keep-outs: cells stay in the core, and at the top in the spine clear of the tile halo
set outside {}
foreach inst $cells {
    set box [$inst getBBox]
    set beyond [expr {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]}]
    if {$level eq "atu_top" && [um [$box xMax]] > $spine_east + 1e-6} { set beyond 1 }
    if {$beyond} { lappend outside [$inst getName] }
}
check keep_outs [expr {![llength $outside]}] "[llength $outside] cells outside their area: [lrange $outside 0 3]"

# Utilization of the rows: cells and taps over the row area
set row_area 0.0
foreach row [$block getRows] { set row_area [expr {$row_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}] }
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $cell_area / $row_area}]
check utilization [expr {$utilization >= $::env(UTIL_MIN) && $utilization <= $::env(UTIL_MAX)}] \
    [format "%.1f%% of %.0f um2 of rows, allowed %s to %s%%" $utilization $row_area $::env(UTIL_MIN) $::env(UTIL_MAX)]

# Routing layers of the flow and of the pins
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} { lappend high [$bterm getName] }
        }
    }
}
check routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && ![llength $high]}] \
    "flow routes up to $::env(MAX_ROUTING_LAYER), sign-off allows $top_layer, pins above it: [lrange $high 0 3]"

# Pin sides, from each port's name and the data flow
proc pin_at {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge inside
    if {$x < 0.2} { set edge west } elseif {$x > $::die_width - 0.2} { set edge east } \
        elseif {$y < 0.2} { set edge south } elseif {$y > $::die_height - 0.2} { set edge north }
    list $edge $x $y
}
proc within {y span} { expr {$y >= [lindex $span 0] && $y <= [lindex $span 1]} }

set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    lassign [pin_at $bterm] edge x y
    if {$level eq "atu_tile"} {
        set ok [expr {$edge eq "west"}]
    } elseif {[regexp {^s_axis_(key|value)_t(data|user)\[(\d+)\]$} $name -> stream field bit]} {
        set tile [expr {$bit / ($field eq "data" ? 128 : 16)}]
        set ok [expr {$edge eq "west" && [within $y [dict get $spans $tile]]}]
    } elseif {[regexp {^s_axis_(key|value)_t(valid|last|ready)$} $name] || $name eq "clk"} {
        set ok [expr {$edge eq "west" && [within $y [dict get $channels 3]]}]
    } elseif {[regexp {^(s_axis_query|m_axis_ctx)_} $name]} {
        set ok [expr {$edge eq "east" && ([within $y [dict get $channels 2]] || [within $y [dict get $channels 3]] || [within $y [dict get $channels 4]])}]
    } else {
        set ok [expr {$edge eq "south" && $x <= $spine_east}]
    }
    if {!$ok} { lappend misplaced "$name ($edge [format %.2f,%.2f $x $y])" }
}
check pin_sides [expr {![llength $misplaced]}] "$ports ports, misplaced: [lrange $misplaced 0 3]"

# Scan chains: from scan_in[c] through scan flops, lockup latches and the
# tiles' chain c to scan_out[c], passing buffers and inverters only
proc through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[through_buffers [$out getNet]] }
            }
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list tile $inst $pin]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    return $found
}

set on_chain {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend broken "scan_in\[$chain\] missing"; continue }
    set net [$port getNet]
    set visited {}
    set length 0
    while 1 {
        set next [through_buffers $net]
        if {[llength $next] != 1} { lappend broken "chain $chain: [llength $next] successors after $length flops"; break }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $object" }
            break
        }
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$object getName]]} { lappend broken "chain $chain loops at [$object getName]"; break }
            dict set on_chain [$object getName] $chain
            incr length
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "lockup"} {
            set net [[$object findITerm Q] getNet]
        } else {
            if {$pin ne "scan_in\[$chain\]"} { lappend broken "chain $chain enters [$object getName] at $pin" }
            lappend visited [$object getName]
            set net [[$object findITerm "scan_out\[$chain\]"] getNet]
        }
        if {$net eq "NULL"} { lappend broken "chain $chain is open after $length flops"; break }
    }
    if {$level eq "atu_top" && $visited ne [lmap tile $tiles { $tile getName }]} {
        lappend broken "chain $chain passes tiles $visited"
    }
    lappend lengths $length
}
set scan_flops 0
set off_chain {}
foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
set plain {}
foreach inst $cells {
    if {[string match DFFH* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
set unexcused {}
foreach name $plain {
    set excused 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { set excused 1 }
    }
    if {!$excused} { lappend unexcused $name }
}
check scan_chains [expr {![llength $broken] && ![llength $off_chain] && ![llength $unexcused]}] \
    "$::env(SCAN_CHAINS) chains of [join $lengths /] flops, [llength $off_chain] scan flops off chain, plain flops not excused: [lrange $unexcused 0 3], [lrange $broken 0 3]"

# Scan enables: every SE hangs from scan_en through buffers and inverters alone
proc driven_from_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set wrong_enable {}
foreach inst $cells {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
    if {[driven_from_port [$inst findITerm SE]] ne "scan_en"} { lappend wrong_enable [$inst getName] }
}
check scan_enable [expr {![llength $wrong_enable]}] "[llength $wrong_enable] scan enables not fed from scan_en by buffers: [lrange $wrong_enable 0 3]"

puts "[expr {$failures ? "FAIL" : "PASS"}] $level floorplan and scan: $failures failed"
exit [expr {$failures ? 1 : 0}]
