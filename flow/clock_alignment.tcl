# Clock alignment procedures of both levels: arrivals, taps of a clock trunk,
# clock gates against the free registers, and for the top its tiles and
# axil_clk.

# Mean clock arrivals of the AXI4-Lite registers and of the core registers
# that they exchange data with

proc axil_core_partners {} {
    set axil_registers [all_registers -clock axil_clk -cells]
    set partners {}
    foreach cell [concat \
            [get_fanin -to [get_pins -of_objects $axil_registers -filter "direction == input"] -startpoints_only -only_cells -flat] \
            [get_fanout -from [get_pins -of_objects $axil_registers -filter "direction == output"] -endpoints_only -only_cells -flat]] {
        dict set partners [get_full_name $cell] 1
    }
    set core_partners {}
    foreach cell [all_registers -clock clk -cells] {
        set name [get_full_name $cell]
        if {[dict exists $partners $name]} { dict set core_partners $name 1 }
    }
    return $core_partners
}

# Mean of the registers' arrivals at one corner, midway between early and
# late; instances limits it to those registers
proc mean_arrival {clock corner {instances {}}} {
    set sum 0.0
    set count 0
    set sinks [clock_arrivals $clock]
    if {![dict exists $sinks $corner]} { error "mean_arrival: no arrivals of $clock at corner $corner" }
    dict for {pin latency} [dict get $sinks $corner] {
        if {[llength $instances] && ![dict exists $instances [get_full_name [get_cells -of_objects $pin]]]} continue
        set sum [expr {$sum + $latency}]
        incr count
    }
    if {$count == 0} { error "mean_arrival: no registers of $clock" }
    expr {$sum / $count}
}

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

# Buffers (from minimum to 8) that bring the gaps at all corners nearest to
# 0, each buffer moving a corner's gap by its step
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

# Tile insertion delay at each corner, from the tile's final views
proc tile_insertion {} {
    set insertion {}
    foreach {corner file} $::env(TILE_INSERTION_FILES) {
        dict set insertion $corner [string trim [read [open $file]]]
    }
    return $insertion
}

# How late a tile's registers come against the top's registers that exchange
# data with it, at each corner (negative: early)
proc tile_gaps {name corners insertion} {
    set neighbours {}
    foreach cell [concat \
            [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -only_cells -flat] \
            [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only -only_cells -flat]] {
        dict set neighbours [get_full_name $cell] 1
    }
    set gaps {}
    foreach corner $corners {
        dict set gaps $corner [expr {[pin_arrival [get_pins $name/clk] $corner] + [dict get $insertion $corner] \
            - [mean_arrival clk $corner $neighbours]}]
    }
    return $gaps
}

# Delay buffers ahead of a tile's clock pin and of the lockup latches on its
# net, next to the net's driver; returns the nets whose wiring changed
proc add_tile_delay {name count cell} {
    set block [ord::get_db_block]
    set touched {}
    for {set i 0} {$i < $count} {incr i} {
        set clock_net [[[$block findInst $name] findITerm clk] getNet]
        set loads [list "$name/clk"]
        set location {}
        foreach iterm [$clock_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set location [lmap coordinate [$inst getLocation] { expr {$coordinate / 1000.0} }]
            } elseif {[$inst getName] ne $name && [string match $::env(LOCKUP_CELL) [[$inst getMaster] getName]]} {
                lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        lappend touched $clock_net
        insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        set net [[[$block findInst $name] findITerm clk] getNet]
        $net setSigType CLOCK
        lappend touched $net
    }
    return $touched
}

# The delay buffer nearest a tile's clock pin comes out, count times
proc remove_tile_delay {name count} {
    set block [ord::get_db_block]
    if {$count == 0} { return {} }
    for {set i 0} {$i < $count} {incr i} {
        set output [[[$block findInst $name] findITerm clk] getNet]
        set buffer NULL
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal] && [string match ${name}_clock_delay* [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL"} { error "no delay buffer left ahead of $name/clk" }
        set input [[$buffer findITerm A] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    # Each removal destroys the net that fed the one before
    return [list $input]
}

# Delay buffers now ahead of a tile's clock pin
proc tile_delay_count {name} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}_clock_delay* [$inst getName]]} { incr count }
    }
    return $count
}

# Clock gates
#
# The clock gate in front of a register's clock pin, through clock buffers
# and delay buffers, or none for a free register
proc clock_gate_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} { return [$inst getName] }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return none }
    }
}

# Clock pins of clk's registers by the gate in front of them (none: free)
proc gate_groups {} {
    set block [ord::get_db_block]
    set groups {}
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set inst [$block findInst [get_full_name $cell]]
        dict lappend groups [clock_gate_of [$inst findITerm [get_property $pin lib_pin_name]]] $pin
    }
    return $groups
}

proc mean_of_pins {pins corner} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# A gate's registers against the free registers' mean, at each corner
proc gate_gaps {pins free corners} {
    set gaps {}
    foreach corner $corners {
        dict set gaps $corner [expr {[mean_of_pins $pins $corner] - [dict get $free $corner]}]
    }
    return $gaps
}
proc worst_gap {gaps} { tcl::mathfunc::max {*}[lmap {corner gap} $gaps { expr {abs($gap)} }] }
proc format_gaps {gaps} { join [lmap {corner gap} $gaps { format "%+.1f ps at %s" $gap $corner }] ", " }

# The layout's instance for a gate's name as the timer gives it
proc gate_inst {gate} {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL"} { error "no instance $gate" }
    return $inst
}

# The timer's pin of an instance's terminal
proc timer_pin {inst terminal} {
    set pin [get_pins -quiet -of_objects [get_cells -quiet [string map {\\ {}} [$inst getName]]] -filter "lib_pin_name == $terminal"]
    if {[llength $pin] != 1} { error "no pin $terminal of [$inst getName]" }
    return $pin
}

# One delay buffer of CELL beside the gate, ahead of its clock pin; returns
# the nets whose wiring changed
proc add_gate_delay {gate cell} {
    set block [ord::get_db_block]
    set inst [gate_inst $gate]
    set before [[$inst findITerm CLK] getNet]
    set location [lmap coordinate [$inst getLocation] { expr {$coordinate / 1000.0} }]
    insert_buffer -buffer_cell $cell -load_pins [timer_pin $inst CLK] -location $location \
        -buffer_name [gate_delay_prefix $gate] -net_name [gate_delay_prefix $gate]
    set after [[$inst findITerm CLK] getNet]
    $after setSigType CLOCK
    list $before $after
}
proc gate_delay_prefix {gate} { return "[string map {\\ {} [ _ ] _ . _} $gate]_clock_delay" }

# The delay buffer nearest a gate's clock pin comes out
proc remove_gate_delay {gate} {
    set inst [gate_inst $gate]
    set output [[$inst findITerm CLK] getNet]
    set buffer [[$output getFirstOutput] getInst]
    if {![string match [gate_delay_prefix $gate]* [$buffer getName]]} { error "no delay buffer ahead of $gate" }
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    list $input
}

# The free tree's clock buffers, each with its place: {buffer x y ...}
proc free_tree_buffers {} {
    set found {}
    foreach buffer [[ord::get_db_block] getInsts] {
        if {[[$buffer getMaster] getName] ni $::env(CTS_BUFFERS) || [string match *_clock_delay* [$buffer getName]]} continue
        # Nor a delay buffer ahead of a trunk tap, whose load would move the tap
        if {[string match clk_trunk_* [$buffer getName]]} continue
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        if {[clock_gate_of [$buffer findITerm A]] ne "none"} continue
        lappend found $buffer {*}[lmap coordinate [$buffer getLocation] { expr {$coordinate / 1000.0} }]
    }
    return $found
}

# Those of them within ROUTED_GATE_TAP_REACH of a gate, on other branches
proc nearby_taps {gate buffers} {
    set inst [gate_inst $gate]
    lassign [lmap coordinate [$inst getLocation] { expr {$coordinate / 1000.0} }] x y
    set present [[$inst findITerm CLK] getNet]
    set taps {}
    foreach {buffer bx by} $buffers {
        if {abs($bx - $x) + abs($by - $y) > $::env(ROUTED_GATE_TAP_REACH)} continue
        if {[[$buffer findITerm Y] getNet] eq $present} continue
        lappend taps $buffer
    }
    return $taps
}

# Buffers of the tree above a gate, from its driver's driver up to the root,
# whose output nets come within ROUTED_GATE_TAP_REACH of the gate: a tap on
# one of them keeps the gate on its own branch, and with it the common clock
# path that its neighbours' paths share with its own
proc gate_taps {gate} {
    set inst [gate_inst $gate]
    lassign [lmap coordinate [$inst getLocation] { expr {$coordinate / 1000.0} }] x y
    set taps {}
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {[[$buffer getMaster] getName] ni $::env(CTS_BUFFERS)} break
        set net [[$buffer findITerm A] getNet]
        set above [$net getFirstOutput]
        if {$above eq "NULL"} break
        set tap [$above getInst]
        # Up to the trunk's tap that drives the local tree, no further
        if {[string match clk_trunk_*_tap [$tap getName]] || [string match clk_trunk_*_gates [$tap getName]]} {
            set near inf
            foreach iterm [$net getITerms] {
                lassign [lmap coordinate [[$iterm getInst] getLocation] { expr {$coordinate / 1000.0} }] px py
                set near [expr {min($near, abs($px - $x) + abs($py - $y))}]
            }
            if {$near <= $::env(ROUTED_GATE_TAP_REACH)} { lappend taps $tap }
            break
        }
        if {[[$tap getMaster] getName] ni $::env(CTS_BUFFERS) || [string match *_clock_delay* [$tap getName]]} break
        set near inf
        foreach iterm [$net getITerms] {
            lassign [lmap coordinate [[$iterm getInst] getLocation] { expr {$coordinate / 1000.0} }] px py
            set near [expr {min($near, abs($px - $x) + abs($py - $y))}]
        }
        if {$near <= $::env(ROUTED_GATE_TAP_REACH)} { lappend taps $tap }
    }
    return $taps
}

# The gate's clock pin moves to the output of BUFFER; a tree buffer left
# without loads goes. Returns the nets whose wiring changed.
proc tap_gate {gate buffer} {
    set inst [gate_inst $gate]
    set clock_pin [$inst findITerm CLK]
    set output [$clock_pin getNet]
    set driver [[$output getFirstOutput] getInst]
    set tap [[$buffer findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $tap
    set touched [list $tap $output]
    set loads 0
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [[$driver getMaster] getName] in $::env(CTS_BUFFERS)} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
        set touched [list $tap $input]
    }
    return $touched
}

# One round of gate balancing on the parasitics at hand. Each gate whose
# registers lie further than ROUTED_GATE_TOLERANCE from the free registers'
# mean at either corner takes, of the moves allowed, the one that brings its
# worst corner nearest: a size and threshold among ROUTED_GATE_CELLS, one
# delay buffer of a cell in ROUTED_GATE_DELAY_CELLS more or one fewer, or,
# where RETAP is set and no other move comes within the tolerance, its clock
# from a buffer higher up its own branch or, failing that, from one of the
# free tree nearby.
# The timer predicts each move but the last, which it prices by the arrival
# at the new tap. Returns the names of the touched nets and the gates whose
# cells changed.
proc balance_gates {corners retap} {
    set groups [gate_groups]
    set free {}
    foreach corner $corners { dict set free $corner [mean_of_pins [dict get $groups none] $corner] }
    set touched {}
    set resized {}
    set moves {}
    set buffers [expr {$retap ? [free_tree_buffers] : {}}]
    dict for {gate pins} $groups {
        if {$gate eq "none"} continue
        set gaps [gate_gaps $pins $free $corners]
        set worst [worst_gap $gaps]
        if {$worst <= $::env(ROUTED_GATE_TOLERANCE)} continue
        set inst [gate_inst $gate]
        set original [$inst getMaster]
        set best [list size $original]
        set best_worst $worst
        # Sizes
        foreach name $::env(ROUTED_GATE_CELLS) {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} { error "no cell $name" }
            if {$master eq $original} continue
            $inst swapMaster $master
            set after [worst_gap [gate_gaps $pins $free $corners]]
            if {$after < $best_worst - 1.0} { set best [list size $master]; set best_worst $after }
        }
        $inst swapMaster $original
        # One delay buffer more, for an early gate
        if {[tcl::mathfunc::max {*}[dict values $gaps]] < 0} {
            # Priced by the delay buffer's own delay into the gate's pin; the
            # extracted parasitics are read again after each try, since a
            # new connection leaves a net without them
            foreach cell $::env(ROUTED_GATE_DELAY_CELLS) {
                add_gate_delay $gate $cell
                set buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
                set delays {}
                foreach corner $corners {
                    dict set delays $corner [expr {[pin_arrival [timer_pin $buffer Y] $corner] - [pin_arrival [timer_pin $buffer A] $corner]}]
                }
                remove_gate_delay $gate
                read_clock_parasitics
                set after [worst_gap [dict map {corner gap} $gaps { expr {$gap + [dict get $delays $corner]} }]]
                if {$after < $best_worst - 1.0} { set best [list delay $cell]; set best_worst $after }
            }
        }
        # One fewer, for a late gate
        set late [expr {[tcl::mathfunc::min {*}[dict values $gaps]] > 0}]
        set delays [llength [gate_delays_of $gate]]
        if {$late && $delays > 0} {
            set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
            set shifts {}
            foreach corner $corners {
                dict set shifts $corner [expr {[pin_arrival [timer_pin $driver A] $corner] - [pin_arrival [timer_pin $inst CLK] $corner]}]
            }
            set after [worst_gap [dict map {corner gap} $gaps { expr {$gap + [dict get $shifts $corner]} }]]
            if {$after < $best_worst - 1.0} { set best [list undelay]; set best_worst $after }
        }
        # Where no other move comes within the tolerance, a tap higher up its
        # own branch, and failing that one on another branch nearby, each
        # priced by the arrival at the tap's driver and ROUTED_GATE_TAP_WIRE
        # for the new wire. A tap on its own branch keeps most of the common
        # clock path that its neighbours' paths share with its own.
        if {$retap && $best_worst > $::env(ROUTED_GATE_TOLERANCE)} {
            set now {}
            foreach corner $corners { dict set now $corner [pin_arrival [timer_pin $inst CLK] $corner] }
            foreach taps [list [gate_taps $gate] [nearby_taps $gate $buffers]] {
                foreach buffer $taps {
                    set output [timer_pin $buffer Y]
                    set after [worst_gap [dict map {corner gap} $gaps {
                        expr {$gap + [pin_arrival $output $corner] + $::env(ROUTED_GATE_TAP_WIRE) - [dict get $now $corner]} }]]
                    if {$after < $best_worst - 1.0} { set best [list tap [$buffer getName]]; set best_worst $after }
                    # Up its own branch, the lowest tap that comes within the
                    # tolerance, for the most common path
                    if {$best_worst <= $::env(ROUTED_GATE_TOLERANCE)} break
                }
                if {$best_worst <= $::env(ROUTED_GATE_TOLERANCE)} break
            }
        }
        if {[lindex $best 0] ne "size" || [lindex $best 1] ne $original} {
            dict set moves $gate [list $best $gaps $best_worst]
        }
    }
    # The moves go in once every gate has been priced on the same layout:
    # a new connection leaves a net without its extracted parasitics
    dict for {gate move} $moves {
        lassign $move best gaps best_worst
        set inst [gate_inst $gate]
        switch [lindex $best 0] {
            size {
                $inst swapMaster [lindex $best 1]
                lappend resized $inst
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
                }
                set move [[lindex $best 1] getName]
            }
            delay { set nets [add_gate_delay $gate [lindex $best 1]]; set move "+1 [lindex $best 1]" }
            undelay { set nets [remove_gate_delay $gate]; set move "-1 delay buffer" }
            tap {
                # A buffer that an earlier move in this round left without
                # loads is gone
                set buffer [[ord::get_db_block] findInst [lindex $best 1]]
                if {$buffer eq "NULL"} {
                    puts "$gate: [format_gaps $gaps], tap [lindex $best 1] gone, left for the next round"
                    continue
                }
                set nets [tap_gate $gate $buffer]
                set move "clock from [lindex $best 1]"
            }
        }
        if {[lindex $best 0] ne "size"} { lappend touched {*}[lmap net $nets { $net getName }] }
        puts [format "%s: %s, %s, worst gap expected %.1f ps" $gate [format_gaps $gaps] $move $best_worst]
    }
    list $touched $resized
}
proc gate_delays_of {gate} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match [gate_delay_prefix $gate]* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Each gate's registers against the free mean, as they lie now
proc report_gates {corners label} {
    set groups [gate_groups]
    set free {}
    foreach corner $corners { dict set free $corner [mean_of_pins [dict get $groups none] $corner] }
    set worst 0.0
    dict for {gate pins} $groups {
        if {$gate eq "none"} continue
        set gaps [gate_gaps $pins $free $corners]
        set worst [expr {max($worst, [worst_gap $gaps])}]
        if {[worst_gap $gaps] > $::env(ROUTED_GATE_TOLERANCE)} { puts "$gate $label: [format_gaps $gaps]" }
    }
    puts [format "clock gates %s: worst mean %.1f ps from the free registers' mean" $label $worst]
}

# clk taps
#
# Registers below a tap of the clk trunk, through clock buffers and gates
proc tap_registers {net} {
    set registers [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set output [$inst findITerm Y]
            if {[string match $::env(CLOCK_GATE_CELL) [$master getName]]} { set output [$inst findITerm GCLK] }
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend nets [$output getNet]
            } else {
                dict set registers [string map {\\ {}} [$inst getName]] 1
            }
        }
    }
    return $registers
}

# One delay buffer ahead of the buffer that a tap net's driver is
proc add_tap_delay {net cell} {
    set tap [[$net getFirstOutput] getInst]
    set location [lmap coordinate [$tap getLocation] { expr {$coordinate / 1000.0} }]
    set input [[$tap findITerm A] getNet]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$tap getName]/A] -location $location \
        -buffer_name [$net getName]_delay -net_name [$net getName]_delay
    [[$tap findITerm A] getNet] setSigType CLOCK
}

# The delay buffer nearest a tap comes out again
proc remove_tap_delay {net} {
    set tap [[$net getFirstOutput] getInst]
    set delay_net [[$tap findITerm A] getNet]
    set buffer [[$delay_net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
}

# Nets that the taps of the clk trunk drive
proc tap_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_trunk_*_tap [$inst getName]] || [string match clk_trunk_*_gates [$inst getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    if {![llength $nets]} { error "no tap of the clk trunk" }
    return $nets
}

# Delay buffers ahead of a tap, nearest first
proc tap_delays {net} {
    set found {}
    set input [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    while 1 {
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![string match clk_trunk_*_net_delay* [[$driver getInst] getName]]} break
        lappend found [$driver getInst]
        set input [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

# Delay of one tap delay buffer of each cell at each corner, the mean over
# the taps' chains
proc tap_delay_steps {corners} {
    set cells {}
    foreach net [tap_nets] {
        foreach inst [tap_delays $net] { dict lappend cells [[$inst getMaster] getName] $inst }
    }
    if {![dict exists $cells $::env(ROUTED_TAP_DELAY_CELL)]} { error "no tap delay buffer of $::env(ROUTED_TAP_DELAY_CELL) to measure" }
    set steps {}
    dict for {cell insts} $cells {
        foreach corner $corners {
            set sum 0.0
            foreach inst $insts {
                set sum [expr {$sum + [pin_arrival [timer_pin $inst Y] $corner] - [pin_arrival [timer_pin $inst A] $corner]}]
            }
            dict set steps $cell $corner [expr {$sum / [llength $insts]}]
        }
    }
    return $steps
}

# Buffers of one cell (from minimum to 8, each moving a corner's gap by its
# step in main) and at most one of another cell (steps by cell in extras)
# that bring the gaps at all corners nearest to 0
proc best_change {gaps main extras minimum} {
    set best [list 0 {} inf]
    foreach extra [concat {{}} [dict keys $extras]] {
        for {set count $minimum} {$count <= 8} {incr count} {
            if {$extra ne "" && $count < 0} continue
            set worst [tcl::mathfunc::max {*}[lmap {corner gap} $gaps {
                expr {abs($gap + $count * [dict get $main $corner] + ($extra eq "" ? 0 : [dict get $extras $extra $corner]))}
            }]]
            if {$worst < [lindex $best 2] - 0.5} { set best [list $count $extra $worst] }
        }
    }
    return $best
}

# Taps evened on placement estimates
#
# Delay buffers ahead of each earlier tap, picked one at a time from
# TAP_DELAY_CELLS for the least worst gap at both corners, bring the mean
# arrival of its registers to that of the latest tap, within TAP_TOLERANCE.
proc tap_means {registers} {
    global corners
    lmap corner $corners { mean_arrival clk $corner $registers }
}
proc tap_cost {means} {
    global targets
    tcl::mathfunc::max {*}[lmap target $targets mean $means { expr {abs($target - $mean)} }]
}
proc even_taps {tap_nets} {
    global corners targets
    set members [dict create]
    foreach net $tap_nets { dict set members [$net getName] [tap_registers $net] }
    set corners [dict keys [clock_arrivals clk]]
    set means [dict map {name registers} $members { tap_means $registers }]
    # The latest tap sets the target, or, where TAP_TARGET is gates, the
    # mean of the gate taps, which then take no delay buffers themselves
    set to_gates [expr {[info exists ::env(TAP_TARGET)] && $::env(TAP_TARGET) eq "gates"}]
    set reference [expr {$to_gates ? [dict filter $means key *_gates_net] : $means}]
    if {![dict size $reference]} { error "even_taps: no tap to even to" }
    set targets [lmap index [lsearch -all $corners *] {
        set values [lmap {name mean} $reference { lindex $mean $index }]
        expr {$to_gates ? [tcl::mathop::+ {*}$values] / [llength $values] : [tcl::mathfunc::max {*}$values]}
    }]
    dict for {name mean} $means {
        puts [format "%s: mean arrival %s before evening" $name \
            [join [lmap corner $corners value $mean { format "%.1f ps at %s" $value $corner }] ", "]]
    }
    foreach net $tap_nets {
        set name [$net getName]
        set inserted {}
        if {$to_gates && [string match *_gates_net $name]} continue
        set cost [tap_cost [dict get $means $name]]
        while {$cost > $::env(TAP_TOLERANCE) && [llength $inserted] < 8} {
            set best ""
            foreach cell $::env(TAP_DELAY_CELLS) {
                add_tap_delay $net $cell
                estimate_parasitics -placement
                set trial [tap_cost [tap_means [dict get $members $name]]]
                remove_tap_delay $net
                if {$best eq "" || $trial < $best_cost} { set best $cell; set best_cost $trial }
            }
            if {$best_cost >= $cost} break
            add_tap_delay $net $best
            lappend inserted $best
            set cost $best_cost
        }
        estimate_parasitics -placement
        puts [format "%s: delay %s, mean arrival %s against %s" $name \
            [expr {[llength $inserted] ? [join $inserted] : "none"}] \
            [join [lmap corner $corners mean [tap_means [dict get $members $name]] { format "%.1f ps at %s" $mean $corner }] ", "] \
            [join [lmap target $targets { format "%.1f" $target }] "/"]]
    }
}

# Gates evened on placement estimates
#
# Each gate whose registers' mean arrival lies earlier than the free
# registers' mean by more than GATE_TOLERANCE at a corner takes delay buffers
# ahead of its clock pin, one at a time from GATE_DELAY_CELLS for the least
# worst gap at both corners. A gate that is late by more than GATE_TOLERANCE
# tries the larger cells of GATE_SIZE_CELLS first.
# The tree builder starts every tree with a root buffer of its own, which
# behind a trunk tap or a gate only repeats that driver. Where it is the
# driver's only load it comes out, and the driver takes its loads.
proc collapse_root {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return 0 }
    set inst [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$inst getName]]} { return 0 }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}

# The tree builder's root buffer below a late gate comes out only where that
# brings the gate nearer: where the gate then drives the next level's load
# itself, a gate a few ps late came out about 18 ps later in a trial.
# Returns the gaps without it, or "" with the buffer back in place.
proc collapse_trial {net pins free corners gaps} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$inst getName]]} { return "" }
    set output [[$inst findITerm Y] getNet]
    set moved {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
            lappend moved $iterm
        }
    }
    set input [$inst findITerm A]
    $input disconnect
    estimate_parasitics -placement
    set trial [gate_gaps $pins $free $corners]
    if {[worst_gap $trial] < [worst_gap $gaps]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        return $trial
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    $input connect $net
    estimate_parasitics -placement
    return ""
}

proc even_gates {} {
    set corners [dict keys [clock_arrivals clk]]
    set groups [gate_groups]
    if {![dict exists $groups none]} { error "even_gates: no free register of clk" }
    set free [dict create]
    foreach corner $corners { dict set free $corner [mean_of_pins [dict get $groups none] $corner] }
    set delayed 0
    dict for {gate pins} $groups {
        if {$gate eq "none"} continue
        set gaps [gate_gaps $pins $free $corners]
        set before $gaps
        # A late gate takes the cell of GATE_SIZE_CELLS that brings it
        # nearest, where one does
        set resized ""
        if {[tcl::mathfunc::max {*}[dict values $gaps]] > $::env(GATE_TOLERANCE)} {
            set inst [gate_inst $gate]
            set original [$inst getMaster]
            set best_master $original
            set best_gaps $gaps
            foreach cell $::env(GATE_SIZE_CELLS) {
                set master [[ord::get_db] findMaster $cell]
                if {$master eq "NULL" || ![$inst swapMaster $master]} { error "even_gates: $gate cannot take $cell" }
                estimate_parasitics -placement
                set trial [gate_gaps $pins $free $corners]
                if {[worst_gap $trial] < [worst_gap $best_gaps]} { set best_master $master; set best_gaps $trial }
            }
            $inst swapMaster $best_master
            estimate_parasitics -placement
            set gaps $best_gaps
            if {$best_master ne $original} { set resized " as [$best_master getName]" }
            # Still late, and with GATE_COLLAPSE set: the tree builder's root
            # buffer below the gate comes out, and the gate, earlier then,
            # takes delay buffers below
            if {[info exists ::env(GATE_COLLAPSE)] && $::env(GATE_COLLAPSE)
                && [tcl::mathfunc::max {*}[dict values $gaps]] > $::env(GATE_TOLERANCE)} {
                set trial [collapse_trial [[$inst findITerm GCLK] getNet] $pins $free $corners $gaps]
                if {$trial ne ""} {
                    set gaps $trial
                    append resized ", its tree's root buffer out"
                }
            }
        }
        set inserted {}
        while {[worst_gap $gaps] > $::env(GATE_TOLERANCE) && [llength $inserted] < 4
               && [tcl::mathfunc::min {*}[dict values $gaps]] < 0} {
            set best ""
            foreach cell $::env(GATE_DELAY_CELLS) {
                add_gate_delay $gate $cell
                estimate_parasitics -placement
                set trial [gate_gaps $pins $free $corners]
                remove_gate_delay $gate
                if {$best eq "" || [worst_gap $trial] < [worst_gap $best_gaps]} { set best $cell; set best_gaps $trial }
            }
            if {[worst_gap $best_gaps] >= [worst_gap $gaps]} break
            add_gate_delay $gate $best
            lappend inserted $best
            set gaps $best_gaps
        }
        if {[llength $inserted]} {
            incr delayed
            estimate_parasitics -placement
        }
        puts [format "gate %s%s: %d registers, %s from the free mean, delay %s, then %s" $gate $resized [llength $pins] \
            [format_gaps $before] [expr {[llength $inserted] ? [join $inserted] : "none"}] [format_gaps $gaps]]
    }
    puts "even_gates: $delayed of [expr {[dict size $groups] - 1}] gates delayed"
}

# Routed layout
#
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

# Gates balanced on the routed layout, in ROUTED_GATE_ROUNDS rounds on the
# open tools' extraction: each gate further off than ROUTED_GATE_TOLERANCE
# takes the move that brings it nearest (see balance_gates), and its new
# wires are routed and measured before the next round. Only the last round
# leaves a gate's place in the tree as it is.
proc balance_gates_routed {} {
    global corners
    set block [ord::get_db_block]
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
}
