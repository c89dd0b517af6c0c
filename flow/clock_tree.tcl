# Clock tree, then setup and hold repair against the built tree

source flow/load.tcl

# Clock wires are estimated on M5 and routed on M4 and above, where a clock
# net sees about a third of the resistance of the platform's average wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Tree
source flow/$::env(TOP)/clock_tree.tcl

# Spread the clock buffers. Each gets free sites on either side, so that the
# leaf buffers of the flop-dense lanes don't stand side by side and draw
# their switching current from one short stretch of rail.
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS)} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend clock_buffers [$inst getName]
    }
}
puts "clock tree: [llength $clock_buffers] buffers padded by $::env(CTS_PADDING) sites"
set_placement_padding -instances [get_cells $clock_buffers] -left $::env(CTS_PADDING) -right $::env(CTS_PADDING)
detailed_placement

# Constraints again: port budgets now count from the propagated arrivals
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, then hold at both
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$::repair_vt -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement

save_stage 4_cts
set reports $::env(OUT)/reports/4_cts
source flow/report.tcl
