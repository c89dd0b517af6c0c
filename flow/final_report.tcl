# Timing of the final database at both corners, each on the extracted
# parasitics, which are read before the constraints (flow/load.tcl)

source flow/load.tcl
set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "6_final"}]
set reports $::env(OUT)/reports/$name
source flow/report.tcl

# Every edge-triggered register must see a rising clock edge at each corner.
# In shift mode the clock gates pass the clock on their test enable, so a
# register that sees none there is one that the flow cannot time.
set unclocked {}
set registers [all_registers -edge_triggered -clock_pins]
foreach scene [sta::scenes] {
    foreach pin $registers {
        with_output_to_variable text [list report_arrival -scene [$scene name] $pin]
        if {![regexp {\(\S+ \^\) r [-0-9.]+:} $text]} { lappend unclocked "[get_full_name $pin] at [$scene name]" }
    }
}
set summary [open $reports/clocked.rpt w]
puts $summary "[llength $registers] registers, [llength $unclocked] clock pins without a rising edge: [lrange $unclocked 0 9]"
close $summary
if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins see no rising clock edge, first [lindex $unclocked 0] ($reports/clocked.rpt)"
}
puts "clocked: every one of [llength $registers] registers sees a rising edge at [llength [sta::scenes]] corners"
