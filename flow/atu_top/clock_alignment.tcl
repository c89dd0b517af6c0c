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
    set sinks [::clock_arrival::sinks $clock]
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
    set touched {}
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
        lappend touched $input
    }
    return $touched
}

# Delay buffers now ahead of a tile's clock pin
proc tile_delay_count {name} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}_clock_delay* [$inst getName]]} { incr count }
    }
    return $count
}
