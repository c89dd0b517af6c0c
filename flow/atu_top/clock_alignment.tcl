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
