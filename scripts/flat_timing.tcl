# Timing of atu_top across its hierarchy, one mode and corner a session

set started [clock seconds]

# flat: every tile instance from the tile's own netlist and parasitics.
# top, tile: one level alone, the top with the tile's timing view, for
# comparison.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "flat"}]
set label "$view [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}] [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]"

proc fail {message} {
    puts "FAIL flat-timing $::label: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} { fail "$name: $path is missing or empty" }
    return $path
}

# Runs a command with its output captured, echoes that to the log and
# returns it. An error ends the session.
proc captured {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} { fail "$command: $result" }
    return $text
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# The least slack in a path report, which must hold at least one timed path
proc report_slack {path} {
    if {![file isfile $path]} { fail "$path was not written" }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} { fail "$path holds no timed path" }
    return [format %.1f [tcl::mathfunc::min {*}[dict values $slacks]]]
}

if {[catch {

# Inputs
set mode [setting MODE]
set corner [setting CORNER]
if {$view ni {flat top tile}} { fail "VIEW must be flat, top or tile, not $view" }
set out [setting OUT]
set sdc [input_file SDC]
set libraries [setting LIB_FILES]
foreach library $libraries {
    if {![file isfile $library]} { fail "Liberty file $library is missing" }
}
if {$view in {flat top}} {
    set top_netlist [input_file TOP_NETLIST]
    set top_spef [input_file TOP_SPEF]
}
if {$view in {flat tile}} {
    set tile_netlist [input_file TILE_NETLIST]
    set tile_spef [input_file TILE_SPEF]
}
if {$view eq "top"} {
    lappend libraries [input_file TILE_LIB]
}
file mkdir $out
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
puts "flat-timing $label: $sdc"

# Libraries and netlists
foreach library $libraries { read_liberty $library }
if {$view in {flat tile}} { read_verilog $tile_netlist }
if {$view in {flat top}} { read_verilog $top_netlist }
set design [expr {$view eq "tile" ? "atu_tile" : "atu_top"}]
set linked [captured [list link_design $design]]

# Fillers, decaps and taps have no Liberty and become black boxes. Any other
# unknown module, a tile among them, is an error.
set physical {^(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(L|R|SL)$}
foreach {line module instance} [regexp -all -inline {module (\S+) not found\. Creating black box for (\S+)\.} $linked] {
    if {![regexp $physical $module]} { fail "module $module of $instance is not defined" }
}

# Tile instances
set tiles [lmap index {0 1 2 3 4 5 6 7} { format u_tile_%d $index }]
set found [get_cells -quiet -filter "ref_name == atu_tile" *]
if {[llength $found] != 8 && $view ne "tile"} {
    fail "[llength $found] instances of atu_tile where 8 are expected"
}
if {$view ne "tile"} {
    foreach tile $tiles {
        set cell [get_cells -quiet $tile]
        if {![llength $cell]} { fail "$tile is not in the netlist" }
        set hierarchical [get_property $cell is_hierarchical]
        if {$view eq "flat" && (!$hierarchical || ![llength [get_cells -quiet $tile/*]])} {
            fail "$tile is not linked to the tile's netlist"
        }
        if {$view eq "top" && $hierarchical} { fail "$tile is not linked to the tile's timing view" }
    }
}

# Parasitics. Each tile instance gets the tile's own SPEF under its path, and
# the top's SPEF ends at the tile pins, where the two are joined.
set spef_messages {}
if {$view in {flat top}} {
    append spef_messages [captured [list read_spef $top_spef]]
}
if {$view eq "flat"} {
    foreach tile $tiles {
        append spef_messages [captured [list read_spef -path $tile $tile_spef]]
    }
}
if {$view eq "tile"} {
    append spef_messages [captured [list read_spef $tile_spef]]
}
set spef_warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $spef_messages]
if {[llength $spef_warnings]} {
    fail "[llength $spef_warnings] messages while reading SPEF, the first: [lindex $spef_warnings 0]"
}

# Annotation. A driver without parasitics fails when its net has a load;
# unused outputs (adders' spare carry, unread input bits) are listed only.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set loaded {}
set unloaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[string first / $name] >= 0} {
        set pin [get_pins -quiet $name]
    } else {
        set pin [get_ports -quiet $name]
        if {[llength $pin]} { set pin [sta::get_port_pin $pin] }
    }
    if {![llength $pin]} { fail "unannotated driver $name is not in the design" }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && ![$other is_hierarchical]} { incr loads }
    }
    $connected finish
    if {$loads} { lappend loaded $name } else { lappend unloaded $name }
}
set report [open $out/annotation.rpt w]
puts $report "$unannotated drivers unannotated, $partial partly; [llength $loaded] of them with loads, [llength $unloaded] without"
foreach name $loaded { puts $report "loaded $name" }
foreach name $unloaded { puts $report "no load $name" }
close $report
puts "annotation: $unannotated drivers unannotated, [llength $loaded] of them with loads, $partial partly"
if {[llength $loaded] || $partial} {
    fail "[llength $loaded] loaded drivers without parasitics and $partial partly annotated (see $out/annotation.rpt), the first: [lindex $loaded 0]"
}

# Constraints, on the built clock tree. Port budgets count from the mean
# clock arrival at the top's own registers, as in the top's sign-off. A flat
# session would take the tiles' registers into that mean, so it takes the
# reference registers that the top's own session chose (REFERENCE_RESULT).
if {$view eq "flat"} {
    set stream [open [input_file REFERENCE_RESULT]]
    set reference_text [read $stream]
    close $stream
    if {![regexp -line {^clock_reference (.+)$} $reference_text -> chosen]} {
        fail "no clock_reference in $::env(REFERENCE_RESULT)"
    }
    set stream [open $sdc]
    set sdc_text [read $stream]
    close $stream
    foreach entry [split $chosen ";"] {
        if {![regexp {^\s*(\S+) at (\S+)\s*$} $entry -> clock pin]} { fail "unparsed clock_reference entry: $entry" }
        set call "\[at_mean_arrival $clock\]"
        if {[string first $call $sdc_text] < 0} { fail "$sdc has no $call" }
        set sdc_text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $sdc_text]
    }
    if {[string first "at_mean_arrival" $sdc_text] >= 0} { fail "$sdc names a clock that the top's session chose no reference for" }
    set sdc $out/referenced.sdc
    set stream [open $sdc w]
    puts -nonewline $stream $sdc_text
    close $stream
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set references {}
if {$view eq "flat"} { set references [lmap entry [split $chosen ";"] { string trim $entry }] }
if {$view eq "top"} { foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} { lappend references "$clock at [get_full_name [lindex $words $at+1]]" }
} }

# Pins across the tile boundary. Clock pins are left out, so that only data
# paths count.
if {$view eq "tile"} {
    set into [list -from [all_inputs -no_clocks]]
    set out_of [list -to [all_outputs]]
} else {
    set inputs {}
    set outputs {}
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            if {[string match */clk [get_full_name $pin]]} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
    }
    if {$view eq "flat"} {
        set into [list -through $inputs]
        set out_of [list -through $outputs]
    } else {
        set into [list -to $inputs]
        set out_of [list -from $outputs]
    }
}

# Slack
foreach {name side} {setup_wns max hold_wns min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { fail "no path is timed for $side delay" }
    set $name [ps [[lindex $ends 0] slack]]
}
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]

# Reports
set paths [list -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pin} -digits 1]
report_checks -path_delay max {*}$paths > $out/setup.rpt
report_checks -path_delay min {*}$paths > $out/hold.rpt
report_checks -path_delay max {*}$paths {*}$into > $out/boundary_setup_in.rpt
report_checks -path_delay max {*}$paths {*}$out_of > $out/boundary_setup_out.rpt
report_checks -path_delay min {*}$paths {*}$into > $out/boundary_hold_in.rpt
report_checks -path_delay min {*}$paths {*}$out_of > $out/boundary_hold_out.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 1 > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end -digits 1 > $out/hold_endpoints.rpt
check_setup -verbose > $out/check_setup.rpt

# Every path report must hold timed paths
foreach name {setup hold} { report_slack $out/$name.rpt }
set setup_into [report_slack $out/boundary_setup_in.rpt]
set setup_out_of [report_slack $out/boundary_setup_out.rpt]
set hold_into [report_slack $out/boundary_hold_in.rpt]
set hold_out_of [report_slack $out/boundary_hold_out.rpt]
foreach name {check_setup annotation} {
    if {![file isfile $out/$name.rpt]} { fail "$out/$name.rpt was not written" }
}

# Worst endpoint inside a tile instance, to set beside the tile timed alone.
# Only the worst 2,000 endpoints of each path group are searched.
foreach side {setup hold} {
    set path $out/${side}_endpoints.rpt
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp -line {\((MET|VIOLATED)\)$} $text]} { fail "$path holds no endpoint" }
    set inside_$side "-"
    if {$view eq "flat"} {
        set slacks [regexp -all -inline -line {^u_tile_\d+/.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
        set slacks [lmap {line slack} $slacks { set slack }]
        if {[llength $slacks]} { set inside_$side [format %.1f [tcl::mathfunc::min {*}$slacks]] }
    }
}

set result [open $out/result.txt w]
puts $result "view $view"
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "setup_wns_ps $setup_wns"
puts $result "setup_tns_ps $setup_tns"
puts $result "hold_wns_ps $hold_wns"
puts $result "hold_tns_ps $hold_tns"
puts $result "boundary_setup_in_ps $setup_into"
puts $result "boundary_setup_out_ps $setup_out_of"
puts $result "boundary_hold_in_ps $hold_into"
puts $result "boundary_hold_out_ps $hold_out_of"
puts $result "tile_setup_wns_ps $inside_setup"
puts $result "tile_hold_wns_ps $inside_hold"
puts $result "unannotated_unloaded_drivers [llength $unloaded]"
puts $result "clock_reference [join $references {; }]"
puts $result "seconds [expr {[clock seconds] - $started}]"
close $result

} message]} {
    fail $message
}

# Verdict. A level timed alone is only compared here, so it passes once timed.
set figures "setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps, boundary setup $setup_into in / $setup_out_of out, hold $hold_into in / $hold_out_of out, inside tiles setup $inside_setup hold $inside_hold"
if {$view ne "flat"} {
    puts "PASS flat-timing $label: timed alone for comparison; $figures"
} elseif {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL flat-timing $label: negative slack; $figures"
} else {
    puts "PASS flat-timing $label: $figures"
}
puts "flat-timing $label: [expr {[clock seconds] - $started}] s"
exit 0
