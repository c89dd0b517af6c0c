# Options of the layout tool (laypnr) beyond OpenROAD's commands. The flow's
# scripts call these procedures, so a change of tool touches only this file.

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# Where CTS_MAX_SLEW (ps) is set, its leaves and branches aim at that slew
# in place of the one that it derives from the libraries.
proc clock_tree_limits {} {
    set limits [list -max_skew $::env(CTS_MAX_SKEW)]
    if {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne ""} {
        lappend limits -max_slew $::env(CTS_MAX_SLEW)
    }
    return $limits
}

# laypnr's design repair buffers the nets of ports under case analysis
# (scan_en, held low in the functional constraints) only when asked; scan_en
# needs its buffer tree to every scan flop and clock-gate test enable.
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# laypnr's session effort. High runs more rounds of setup repair and places
# again around new logic; REPAIR_EFFORT unset keeps the tool's default.
proc repair_effort {} {
    if {[info exists ::env(REPAIR_EFFORT)] && $::env(REPAIR_EFFORT) ne ""} {
        set_effort $::env(REPAIR_EFFORT)
    }
}

# laypnr's repair on extracted parasitics of a routed layout: it repairs,
# routes again and extracts again, and undoes rounds that lose.
proc routed_timing_repair {} {
    repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

# laypnr times inputs of one cell that carry one signal, or buffered and
# inverted copies of it, as switching together. Sign-off's timer takes each
# input alone, so the hand-off's views and read-back do the same.
proc signoff_delay_model {} {
    set_joint_inputs 0
}

# laypnr's repair on extracted parasitics, for hold alone: limits and setup
# are left to the functional repair before it.
proc routed_hold_repair {} {
    repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -skip_design \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

# laypnr's tree builder may build a tree later than it could, so that paths
# into a later tree need fewer hold cells. Below the clk trunk's taps each
# tree is built as early as it can be, and the taps are evened out by the
# flow's own delay buffers.
proc local_tree_options {} {
    list -no_tree_balance
}

# laypnr's clock arrivals: for each corner, a dict of each register clock
# pin of the clock to its latency, midway between early and late
proc clock_arrivals {clock} {
    ::clock_arrival::sinks $clock
}
