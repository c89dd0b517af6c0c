# Targets that sign-off doesn't measure, on a level's final database. One
# session measures one group (TARGET) and prints a PASS or FAIL line a target.

set failures 0
proc verdict {name ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} { incr ::failures }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Early and late latency of every rising-edge register of a clock, from the
# arrival report of its clock pin. Macros and clock gates are no sinks.
proc register_latencies {clock} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        dict set found [get_full_name $cell] [list $early $late]
    }
    if {![dict size $found]} { error "$clock reaches no register" }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Timing sessions: one corner's cells and views, the database, its parasitics
# and constraints with the tree marked as built
proc load_timing {} {
    foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] { read_liberty $lib }
    read_db $::env(DB)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_thread_count $::env(THREADS)
}

set group [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : ""}]
if {[catch {
    set level $::env(LEVEL)
    switch $group {
        area {
            read_db $::env(DB)
            set block [ord::get_db_block]

            # Cells: fillers and decaps take no part, taps count as area alone
            set cells 0
            set slvt 0
            set cell_area 0.0
            set tiles {}
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    lappend tiles $inst
                    continue
                }
                set type [$master getType]
                if {$type eq "CORE_SPACER"} continue
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
                if {$type eq "CORE_WELLTAP"} continue
                incr cells
                if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
            }
            puts "figure cells $cells"
            puts "figure slvt_cells $slvt"
            puts "figure tile_instances [llength $tiles]"

            # Placed utilization of the rows
            if {$level eq "atu_tile"} {
                set row_area 0.0
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
                }
                set utilization [expr {100 * $cell_area / $row_area}]
                set low [expr {$::env(UTILIZATION_TARGET) - $::env(UTILIZATION_TOLERANCE)}]
                set high [expr {$::env(UTILIZATION_TARGET) + $::env(UTILIZATION_TOLERANCE)}]
                puts "figure utilization_pct [format %.2f $utilization]"
                verdict "utilization $level" [expr {$utilization >= $low && $utilization <= $high}] \
                    [format "%.2f%% (%.0f of %.0f um2 of rows), target %s%%, allowed %s to %s%%" \
                    $utilization $cell_area $row_area $::env(UTILIZATION_TARGET) $low $high]
            }

            # SLVT share of the level's own cells
            set share [expr {100.0 * $slvt / max(1, $cells)}]
            puts "figure slvt_pct [format %.2f $share]"
            verdict "slvt $level" [expr {$cells > 0 && $share <= $::env(SLVT_LIMIT)}] \
                [format "%.2f%% (%d of %d cells), limit %s%%" $share $slvt $cells $::env(SLVT_LIMIT)]

            # SLVT share of the whole design, with every tile instance's cells
            if {$level eq "atu_top"} {
                if {![info exists ::env(TILE_CELLS)] || ![string is integer -strict $::env(TILE_CELLS)] ||
                        ![string is integer -strict $::env(TILE_SLVT_CELLS)]} {
                    error "no cell counts of the tile"
                }
                set all_cells [expr {$cells + [llength $tiles] * $::env(TILE_CELLS)}]
                set all_slvt [expr {$slvt + [llength $tiles] * $::env(TILE_SLVT_CELLS)}]
                set share [expr {100.0 * $all_slvt / $all_cells}]
                puts "figure design_slvt_pct [format %.2f $share]"
                verdict "slvt design" [expr {$share <= $::env(SLVT_LIMIT)}] \
                    [format "%.2f%% (%d of %d cells, with %d tiles), limit %s%%" \
                    $share $all_slvt $all_cells [llength $tiles] $::env(SLVT_LIMIT)]
            }

            # Channels: the gap between each pair of facing tiles with no tile between them
            if {$level eq "atu_top"} {
                if {[llength $tiles] < 2} { error "[llength $tiles] tile instances in $::env(DB)" }
                set channels {}
                foreach first $tiles {
                    foreach second $tiles {
                        if {[string compare [$first getName] [$second getName]] >= 0} continue
                        set a [$first getBBox]
                        set b [$second getBBox]
                        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
                        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
                        if {$overlap_x > 0 && $overlap_y <= 0} {
                            set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                                [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
                            set width [um [expr {-$overlap_y}]]
                        } elseif {$overlap_y > 0 && $overlap_x <= 0} {
                            set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                                [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
                            set width [um [expr {-$overlap_x}]]
                        } else {
                            continue
                        }
                        lassign $gap x0 y0 x1 y1
                        set blocked 0
                        foreach other $tiles {
                            if {$other eq $first || $other eq $second} continue
                            set c [$other getBBox]
                            if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} { set blocked 1 }
                        }
                        if {$blocked} continue
                        lappend channels [list $width "[$first getName]/[$second getName]"]
                    }
                }
                if {![llength $channels]} { error "no two tiles face each other" }
                set channels [lsort -real -index 0 $channels]
                lassign [lindex $channels end] widest pair
                lassign [lindex $channels 0] narrowest
                puts "figure channels [llength $channels]"
                puts "figure channel_max_um [format %.3f $widest]"
                verdict "channels $level" [expr {$widest <= $::env(CHANNEL_MAX)}] \
                    [format "%d channels, %.3f to %.3f um, widest between %s, limit %s um" \
                    [llength $channels] $narrowest $widest $pair $::env(CHANNEL_MAX)]
            }
        }

        insertion {
            # The view's clock tree paths at zero input slew, rise and fall
            # averaged. OpenROAD's tree builder takes the larger one as the
            # insertion delay of a macro's clock pin.
            set view [read [open $::env(VIEW_LIB)]]
            set start [string first {pin("clk")} $view]
            if {$start < 0} { error "no clk pin in $::env(VIEW_LIB)" }
            foreach side {min max} {
                set values {}
                foreach edge {rise fall} {
                    set at [string first "timing_type : ${side}_clock_tree_path;" $view $start]
                    set at [expr {$at < 0 ? -1 : [string first "cell_$edge" $view $at]}]
                    set at [expr {$at < 0 ? -1 : [string first "values(\"" $view $at]}]
                    if {$at < 0 || ![regexp {^values\("([0-9.eE+-]+)[,"]} [string range $view $at $at+40] -> value]} {
                        error "no ${side}_clock_tree_path $edge in $::env(VIEW_LIB)"
                    }
                    lappend values $value
                }
                set assumed($side) [mean $values]
            }

            # The top's tree must have read this view
            set hash [lindex [exec sha256sum $::env(VIEW_LIB)] 0]
            set signature [read [open $::env(TREE_SIGNATURE)]]
            set same [expr {[string first "$hash  $::env(VIEW_LIB)" $signature] >= 0}]
            verdict "tile view $::env(CORNER)" $same \
                "$::env(VIEW_LIB) [expr {$same ? "is" : "is not"}] the view of the top's clock tree ($::env(TREE_SIGNATURE))"

            # The tile's own insertion delay on the signed parasitics,
            # against the mean that the top's routed clock step aligned the
            # tile to (flow/atu_top/route_eco.tcl). The view's clock tree
            # path, the latest register's, is printed beside it.
            set assumed_insertion [string trim [read [open $::env(INSERTION_FILE)]]]
            set hash [lindex [exec sha256sum $::env(INSERTION_FILE)] 0]
            set signature [read [open $::env(ROUTED_SIGNATURE)]]
            set same [expr {[string first "$hash  $::env(INSERTION_FILE)" $signature] >= 0}]
            verdict "tile insertion file $::env(CORNER)" $same \
                "$::env(INSERTION_FILE) [expr {$same ? "is" : "is not"}] the one that the top's routed clock step read ($::env(ROUTED_SIGNATURE))"
            load_timing
            set latencies [register_latencies clk]
            set earliest [tcl::mathfunc::min {*}[lmap {name pair} $latencies { lindex $pair 0 }]]
            set latest [tcl::mathfunc::max {*}[lmap {name pair} $latencies { lindex $pair 1 }]]
            set middle [mean [lmap {name pair} $latencies { mean $pair }]]
            puts [format "figure view_min_ps %.1f" $assumed(min)]
            puts [format "figure view_max_ps %.1f" $assumed(max)]
            puts [format "figure insertion_ps %.1f" $middle]
            set error [expr {$assumed_insertion - $middle}]
            puts [format "figure insertion_assumed_ps %.1f" $assumed_insertion]
            puts [format "figure view_error_ps %.1f" $error]
            verdict "insertion assumed $::env(CORNER)" [expr {abs($error) <= $::env(INSERTION_TOLERANCE)}] \
                [format "top assumed %.1f ps against the mean %.1f ps of %d registers on sign-off's parasitics (%.1f early to %.1f late, view %.1f to %.1f), error %+.1f ps, allowed %s" \
                $assumed_insertion $middle [dict size $latencies] $earliest $latest $assumed(min) $assumed(max) $error $::env(INSERTION_TOLERANCE)]
        }

        clocks {
            load_timing
            set clk_latencies [register_latencies clk]

            # axil_clk against the clk registers that exchange data with it
            set axil_registers [all_registers -clock axil_clk -cells]
            set partners {}
            foreach cell [concat \
                    [get_fanin -to [get_pins -of_objects $axil_registers -filter "direction == input"] -startpoints_only -only_cells -flat] \
                    [get_fanout -from [get_pins -of_objects $axil_registers -filter "direction == output"] -endpoints_only -only_cells -flat]] {
                dict set partners [get_full_name $cell] 1
            }
            set axil [register_latencies axil_clk]
            set core {}
            dict for {name pair} $clk_latencies {
                if {[dict exists $partners $name]} { dict set core $name $pair }
            }
            if {![dict size $core]} { error "no clk register exchanges data with axil_clk" }
            set axil_mean [mean [lmap {name pair} $axil { mean $pair }]]
            set core_mean [mean [lmap {name pair} $core { mean $pair }]]
            set offset [expr {$axil_mean - $core_mean}]
            puts [format "figure axil_clk_mean_ps %.1f" $axil_mean]
            puts [format "figure clk_partner_mean_ps %.1f" $core_mean]
            puts [format "figure alignment_offset_ps %.1f" $offset]
            verdict "alignment $::env(CORNER)" [expr {abs($offset) <= $::env(ALIGNMENT_TOLERANCE)}] \
                [format "axil_clk %.1f ps at %d registers, clk %.1f ps at %d partners, offset %+.1f ps, allowed %s" \
                $axil_mean [dict size $axil] $core_mean [dict size $core] $offset $::env(ALIGNMENT_TOLERANCE)]

            # Setup between edge-triggered registers alone, apart from the
            # lockup latches whose borrowing sets the top's worst slack, and
            # hold; figures for the records, not checks
            set paths [find_timing_paths -path_delay max -from [all_registers -edge_triggered -clock_pins] \
                -to [all_registers -edge_triggered -data_pins] -group_path_count 1]
            if {[llength $paths]} {
                puts [format "figure setup_flop_to_flop_ps %.1f" [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}]]
            }
            set paths [find_timing_paths -path_delay min -group_path_count 1]
            if {[llength $paths]} {
                puts [format "figure hold_ps %.1f" [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}]]
            }

            # Insertion delay that the tree left for each tile: the mean
            # arrival at the top's registers that exchange data with the
            # tile, less the arrival at its clock pin
            if {![string is double -strict $::env(TILE_INSERTION)]} { error "no insertion delay of the tile" }
            set tiles {}
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getName] }
            }
            set errors {}
            foreach tile [lsort $tiles] {
                set neighbours {}
                foreach cell [concat \
                        [get_fanin -to [get_pins $tile/* -filter "direction == input"] -startpoints_only -only_cells -flat] \
                        [get_fanout -from [get_pins $tile/* -filter "direction == output"] -endpoints_only -only_cells -flat]] {
                    set name [get_full_name $cell]
                    if {[dict exists $clk_latencies $name]} { dict set neighbours $name [mean [dict get $clk_latencies $name]] }
                }
                if {![dict size $neighbours]} { error "no top register exchanges data with $tile" }
                with_output_to_variable text [list report_arrival -digits 6 [get_pins $tile/clk]]
                if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival of clk at $tile/clk" }
                set left [expr {[mean [dict values $neighbours]] - ($early + $late) / 2}]
                lappend errors [list [expr {$left - $::env(TILE_INSERTION)}] $tile $left [dict size $neighbours]]
                puts [format "insertion %s %s: %.1f ps left by the tree at %d registers, error %+.1f ps" \
                    $::env(CORNER) $tile $left [dict size $neighbours] [expr {$left - $::env(TILE_INSERTION)}]]
            }
            set errors [lsort -real -index 0 $errors]
            set worst [expr {abs([lindex $errors 0 0]) > abs([lindex $errors end 0]) ? [lindex $errors 0] : [lindex $errors end]}]
            lassign $worst error tile left
            puts [format "figure insertion_left_min_ps %.1f" [tcl::mathfunc::min {*}[lmap item $errors { lindex $item 2 }]]]
            puts [format "figure insertion_left_max_ps %.1f" [tcl::mathfunc::max {*}[lmap item $errors { lindex $item 2 }]]]
            puts [format "figure insertion_error_ps %.1f" $error]
            verdict "insertion tree $::env(CORNER)" [expr {abs($error) <= $::env(ALIGNMENT_TOLERANCE)}] \
                [format "tree leaves %.1f to %.1f ps for %d tiles against the tile's own %.1f ps, worst %s %+.1f ps, allowed %s" \
                [tcl::mathfunc::min {*}[lmap item $errors { lindex $item 2 }]] [tcl::mathfunc::max {*}[lmap item $errors { lindex $item 2 }]] \
                [llength $errors] $::env(TILE_INSERTION) $tile $error $::env(ALIGNMENT_TOLERANCE)]
        }

        gates {
            # Clock arrivals by class: free leaves, the leaves behind each
            # clock gate, the tiles' clock pins with their own insertion, the
            # lockup latches and the axil_clk registers
            load_timing
            set block [ord::get_db_block]
            set gate_pattern $::env(CLOCK_GATE_CELL)
            set through {}
            proc clock_pin {inst} {
                set iterm [$inst findITerm CLK]
                if {$iterm eq "NULL"} { error "[$inst getName] has no CLK pin" }
                return $iterm
            }
            proc gate_of {iterm pattern} {
                upvar through through
                set walked {}
                while 1 {
                    set net [$iterm getNet]
                    if {$net eq "NULL"} { error "clock pin [[$iterm getInst] getName] is not connected" }
                    set name [$net getName]
                    if {[dict exists $through $name]} { set gate [dict get $through $name]; break }
                    lappend walked $name
                    set driver NULL
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} { set driver $other }
                    }
                    if {$driver eq "NULL"} {
                        if {![llength [$net getBTerms]]} { error "clock net $name has no driver" }
                        set gate ""
                        break
                    }
                    set inst [$driver getInst]
                    if {[string match $pattern [[$inst getMaster] getName]]} { set gate [$inst getName]; break }
                    set iterm [$inst findITerm A]
                    if {$iterm eq "NULL"} { error "clock net $name is driven by [[$inst getMaster] getName], no buffer or gate" }
                    if {[llength $walked] > 64} { error "clock net $name: no root within 64 cells" }
                }
                foreach name $walked { dict set through $name $gate }
                return $gate
            }
            proc spread {values} {
                list [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
            }

            # Registers of clk by the gate in front of them
            set leaves {}
            dict for {name pair} [register_latencies clk] {
                set gate [gate_of [clock_pin [$block findInst $name]] $gate_pattern]
                dict lappend leaves $gate [mean $pair]
            }
            if {![dict exists $leaves ""]} { error "no register of clk is free of clock gates" }
            lassign [spread [dict get $leaves ""]] free_count free_mean free_min free_max
            puts [format "class free: %d registers, mean %.1f ps, %.1f to %.1f ps" $free_count $free_mean $free_min $free_max]
            puts [format "figure free_mean_ps %.1f" $free_mean]
            puts [format "figure free_spread_ps %.1f" [expr {$free_max - $free_min}]]

            # Each gate: its own clock pin, and its leaves against the free mean
            set worst_mean {0.0 -}
            set worst_latest {-inf -}
            set gates 0
            foreach gate [lsort [dict keys $leaves]] {
                if {$gate eq ""} continue
                incr gates
                set gate_pin [clock_pin [$block findInst $gate]]
                set parent [gate_of $gate_pin $gate_pattern]
                if {$parent ne ""} { error "clock gate $gate sits behind clock gate $parent" }
                with_output_to_variable text [list report_arrival -digits 6 [get_pins $gate/CLK]]
                if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival of clk at $gate/CLK" }
                lassign [spread [dict get $leaves $gate]] count gate_mean gate_min gate_max
                set off_mean [expr {$gate_mean - $free_mean}]
                set off_latest [expr {$gate_max - $free_mean}]
                puts [format "class gate %s: %d registers, gate pin %.1f ps, mean %.1f ps (%+.1f), %.1f to %.1f ps (latest %+.1f)" \
                    $gate $count [expr {($early + $late) / 2}] $gate_mean $off_mean $gate_min $gate_max $off_latest]
                if {abs($off_mean) > abs([lindex $worst_mean 0])} { set worst_mean [list $off_mean $gate] }
                if {$off_latest > [lindex $worst_latest 0]} { set worst_latest [list $off_latest $gate] }
            }
            if {!$gates} { error "no register of clk sits behind a clock gate" }

            # Tiles: the clock pin plus the tile's own mean insertion delay.
            # The tile itself has neither tiles nor axil_clk.
            if {$level eq "atu_top"} {
            if {![string is double -strict $::env(TILE_INSERTION)]} { error "no insertion delay of the tile" }
            set tiles {}
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                with_output_to_variable text [list report_arrival -digits 6 [get_pins [$inst getName]/clk]]
                if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival of clk at [$inst getName]/clk" }
                lappend tiles [expr {($early + $late) / 2 + $::env(TILE_INSERTION)}]
            }
            if {![llength $tiles]} { error "no tile instance" }
            puts [format "class tiles: %d clock pins with %.1f ps inside, mean %.1f ps, %.1f to %.1f ps" \
                [llength $tiles] $::env(TILE_INSERTION) {*}[lrange [spread $tiles] 1 end]]
            } elseif {$level ne "atu_tile"} {
                error "no clock classes for level $level"
            }

            # Lockup latches, at their clock pins, by clock
            set latches {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne $::env(LOCKUP_CELL)} continue
                with_output_to_variable text [list report_arrival -digits 6 [get_pins [$inst getName]/CLK]]
                if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
                    error "no arrival of a rising clock at [$inst getName]/CLK"
                }
                dict lappend latches $clock [expr {($early + $late) / 2}]
            }
            dict for {clock times} $latches {
                puts [format "class lockup %s: %d latches, mean %.1f ps, %.1f to %.1f ps" $clock {*}[spread $times]]
            }
            if {$level eq "atu_top"} {
                set axil [lmap {name pair} [register_latencies axil_clk] { mean $pair }]
                puts [format "class axil_clk: %d registers, mean %.1f ps, %.1f to %.1f ps" {*}[spread $axil]]
            }

            # Bound on the gated leaves against the free mean
            lassign $worst_mean off_mean mean_gate
            lassign $worst_latest off_latest latest_gate
            puts [format "figure gated_mean_offset_ps %.1f" $off_mean]
            puts [format "figure gated_latest_offset_ps %.1f" $off_latest]
            verdict "gated leaves $::env(CORNER)" \
                [expr {abs($off_mean) <= $::env(GATED_MEAN_BOUND) && $off_latest <= $::env(GATED_LATEST_BOUND)}] \
                [format "%d gates, leaves' mean %+.1f ps from the free mean at %s (allowed %s), latest %+.1f ps at %s (allowed %s)" \
                $gates $off_mean $mean_gate $::env(GATED_MEAN_BOUND) $off_latest $latest_gate $::env(GATED_LATEST_BOUND)]

            # Spread of the free registers
            verdict "free registers $::env(CORNER)" [expr {$free_max - $free_min <= $::env(FREE_SPREAD_BOUND)}] \
                [format "%d registers from %.1f to %.1f ps, %.1f ps apart (allowed %s)" \
                $free_count $free_min $free_max [expr {$free_max - $free_min}] $::env(FREE_SPREAD_BOUND)]
        }

        default { error "no target group '$group'" }
    }
} message]} {
    puts "FAIL $group [expr {[info exists level] ? $level : ""}]: $message"
    exit 1
}
exit [expr {$failures ? 1 : 0}]
