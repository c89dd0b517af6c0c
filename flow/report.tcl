# Timing, area and utilization of a stage. Stages before the clock tree are
# timed at the slow corner on placement estimates; later ones at both
# corners on the parasitics that the stage script has set up.

if {![info exists ::reports]} {
    set ::reports $::env(OUT)/reports
}
set reports $::reports
file mkdir $reports
if {![info exists ::parasitics]} {
    estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -format slack_only -digits 1 > $reports/slack_$name.rpt
    report_checks -path_delay min -scenes $name -format slack_only -digits 1 >> $reports/slack_$name.rpt
}
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# Clock tree: latency, skew and the cells that drive clock nets
if {[info exists ::clock_tree_built]} {
    file delete $reports/clock.rpt
    foreach scene [sta::scenes] {
        report_clock_latency -scenes [$scene name] >> $reports/clock.rpt
        report_clock_skew -scenes [$scene name] >> $reports/clock.rpt
    }
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict incr drivers [[$inst getMaster] getName]
                break
            }
        }
    }
    set clock_report [open $reports/clock.rpt a]
    puts $clock_report "Cells driving clock nets"
    dict for {master count} $drivers { puts $clock_report [format "%-24s %5d" $master $count] }
    close $clock_report
}

# Cells by threshold flavour
set counts {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master] || [[$inst getMaster] isBlock]} continue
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
