# Timing, area and utilization of a stage, at the slow corner

set reports $::env(OUT)/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# Cells by threshold flavour
set counts {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    switch -glob $master {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default { dict incr counts other }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $reports/threshold.rpt w]
dict for {flavor count} $counts {
    puts $report [format "%-6s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / max(1, $total)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
puts [exec cat $reports/summary.rpt $reports/threshold.rpt]
