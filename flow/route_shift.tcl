# Shift mode on the routed layout, with the scan enable held high as sign-off
# times it, and hold repaired on extracted parasitics where it misses

source flow/load.tcl
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Where a level sets SHIFT_HOLD_MARGIN, shift mode keeps that hold margin
# instead of the functional one. At the top, shift mode read the key and
# value capture registers at 1.8 ps of hold, and repair to the functional
# 16 ps put 4,894 hold buffers on those inputs and the sequencer's, which
# then missed functional setup at SS by up to 72 ps.
if {[info exists ::env(SHIFT_HOLD_MARGIN)] && $::env(SHIFT_HOLD_MARGIN) ne ""} {
    set ::env(HOLD_MARGIN) $::env(SHIFT_HOLD_MARGIN)
}
# The cells that this repair adds are listed for the functional guard
# (flow/shift_guard.tcl)
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
routed_hold_repair
check_placement
# Each with the shift hold it has to spare: its hold slack less its own
# delay at the fast corner, in ps
set added [open $::env(OUT)/5_4_shift_added.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set spare -1e9
    if {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
        set input_pin [get_pins [$inst getName]/A]
        set output_pin [get_pins [$inst getName]/Y]
        set delay [expr {min([get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise], \
            [get_property $output_pin arrival_min_fall] - [get_property $input_pin arrival_min_fall])}]
        set spare [expr {[get_property $input_pin slack_min] - $delay}]
    }
    puts $added [list [$inst getName] $spare]
}
close $added

save_stage 5_4_shift
