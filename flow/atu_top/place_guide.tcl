# Guide for the second global placement of the top.
#
# The central units are drawn into a band around the middle channel, as a
# soft guide. The registers of the buses along the spine are then held where
# the data flow puts them: each register beside a tile at the height of the
# tile pin that it drives or reads, and each stage of the readout chain and
# the table bus between the tiles that it serves. Unheld, the placer spread
# these 256-bit and 187-bit registers over hundreds of micrometres of spine,
# which more than doubled the wires across the spine. The one-bit request
# and status flops of each tile stay free, because their other end is the
# sequencer in the middle, and held beside a far tile they missed setup.
#
# The held registers are legalized and fixed while the rest is placed again
# around them, and then freed for scan stitching and repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Tiles by head index, and the height of each of their pins
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> head]} {
        dict set tile_boxes $head [$inst getBBox]
        set tile_master [$inst getMaster]
    }
}
set heads [lsort -integer [dict keys $tile_boxes]]
set pin_offset {}
foreach mterm [$tile_master getMTerms] {
    set box [$mterm getBBox]
    dict set pin_offset [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_y {head pin} {
    expr {[[dict get $::tile_boxes $head] yMin] + [dict get $::pin_offset $pin]}
}
proc pins_middle {heads pattern} {
    set sum 0.0
    set count 0
    foreach head $heads {
        dict for {pin offset} $::pin_offset {
            if {[string match $pattern $pin]} {
                set sum [expr {$sum + [pin_y $head $pin]}]
                incr count
            }
        }
    }
    expr {round($sum / $count)}
}

# Middle channel, between the two middle tiles by head index
set upper [lindex $heads [expr {[llength $heads] / 2 - 1}]]
set lower [lindex $heads [expr {[llength $heads] / 2}]]
set middle [expr {([[dict get $tile_boxes $upper] yMin] + [[dict get $tile_boxes $lower] yMax]) / 2}]

# Extent of the spine rows
set spine_low 1e12
set spine_high -1e12
set spine_west 1e12
set spine_east -1e12
foreach row [$block getRows] {
    set box [$row getBBox]
    set spine_low [expr {min($spine_low, [$box yMin])}]
    set spine_high [expr {max($spine_high, [$box yMax])}]
    set spine_west [expr {min($spine_west, [$box xMin])}]
    set spine_east [expr {max($spine_east, [$box xMax])}]
}
set spine_width [um [expr {$spine_east - $spine_west}]]
set spine_height [um [expr {$spine_high - $spine_low}]]

# Central units: cell area of the units and of the rest of the spine
set central {}
set central_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set member 0
    foreach pattern $::env(CENTRAL_CELLS) {
        if {[string match $pattern [$inst getName]]} { set member 1; break }
    }
    if {$member} {
        lappend central $inst
        set central_area [expr {$central_area + $area}]
    } else {
        set other_area [expr {$other_area + $area}]
    }
}

# Band height: the central units at CENTRAL_DENSITY on top of the spine's
# average load of other cells
set free_per_um [expr {$::env(CENTRAL_DENSITY) * $spine_width - $other_area / $spine_height}]
if {$free_per_um <= 0} { error "the spine has no room for the central units at density $::env(CENTRAL_DENSITY)" }
set band [expr {min($spine_height, $central_area / $free_per_um)}]
set band_low [expr {max($spine_low, round($middle - $band * $dbu / 2))}]
set band_high [expr {min($spine_high, round($band_low + $band * $dbu))}]

# Each central cell moves into the band, keeping its order along the spine
foreach inst $central {
    lassign [$inst getLocation] x y
    set y [expr {round($band_low + ($y - $spine_low) * double($band_high - $band_low) / ($spine_high - $spine_low))}]
    $inst setLocation $x $y
}
puts [format "central units: %d cells, %.0f um2, moved into the band from %.1f to %.1f um" \
    [llength $central] $central_area [um $band_low] [um $band_high]]

# Stages of the readout chain and the table bus, each centred on the pins
# of the two tiles that it serves. The middle stage and the word register in
# front of the normalizer sit at the middle channel.
set stage_y [dict create \
    north_far  [pins_middle {0 1} rd_data*] \
    north_near [pins_middle {2 3} rd_data*] \
    south_near [pins_middle {4 5} rd_data*] \
    south_far  [pins_middle {6 7} rd_data*] \
    middle     $middle \
    word       $middle \
    far0       [pins_middle {0 1} tbl_*] \
    near0      [pins_middle {2 3} tbl_*] \
    near1      [pins_middle {4 5} tbl_*] \
    far1       [pins_middle {6 7} tbl_*]]

# Spine columns: capture flops of the die pins to the west, flops that
# drive or read a tile pin to the east, bus stages across the whole width
set site_step 1.62
proc column_x {side index} {
    switch $side {
        west { expr {$::spine_west + [dbu [expr {($index % 3) * $::site_step}]]} }
        east { expr {$::spine_east - [dbu [expr {(1 + $index % 3) * $::site_step}]]} }
        across {
            set columns [expr {int([um [expr {$::spine_east - $::spine_west}]] / (2 * $::site_step))}]
            expr {$::spine_west + [dbu [expr {($index % $columns) * 2 * $::site_step}]]}
        }
    }
}
proc stage_row {name bit} {
    set columns [expr {int([um [expr {$::spine_east - $::spine_west}]] / (2 * $::site_step))}]
    set rows [expr {int(ceil(256.0 / $columns))}]
    expr {[dict get $::stage_y $name] + [dbu [expr {(($bit / $columns) - $rows / 2) * 0.27}]]}
}

# Target of each held register, or nothing
proc target {name} {
    set b {\\?\[(\d+)\\?\]}
    set bit ""
    if {[regexp "^u_readout_chain\\.g_pin${b}\\.data${b}" $name -> head bit]} {
        return [list [column_x east $bit] [pin_y $head "rd_data\[$bit\]"]]
    }
    if {[regexp "^u_readout_chain\\.(north_far|north_near|south_near|south_far|middle|word)$b" $name -> stage bit]} {
        return [list [column_x across $bit] [stage_row $stage $bit]]
    }
    if {[regexp "^u_table_build\\.g_stage${b}\\.\[a-z\]+_(near|far)(?:${b})?" $name -> copy stage bit]
        || [regexp "^u_table_build\\.(near|far)_(?:we|head_we)${b}" $name -> stage copy]} {
        if {$bit eq ""} { set bit 0 }
        set stage "$stage$copy"
        return [list [column_x across $bit] [stage_row $stage $bit]]
    }
    if {[regexp "^g_tile${b}\\.u_kv_ingress\\.(key|val)_(data|scale)(_capture)?$b" $name -> head stream field capture bit]} {
        set side [expr {$capture eq "" ? "east" : "west"}]
        return [list [column_x $side $bit] [pin_y $head "${stream}_$field\[$bit\]"]]
    }
    if {[regexp "^g_tile${b}\\.u_spine\\.(tbl_\[a-z_\]+?)(?:${b})?\\$" $name -> head register bit]} {
        set pin $register
        if {$bit ne ""} { append pin "\[$bit\]" }
        if {$bit eq ""} { set bit 0 }
        return [list [column_x east $bit] [pin_y $head $pin]]
    }
    return {}
}

set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set place [target [$inst getName]]
    if {![llength $place]} continue
    lassign $place x y
    set y [expr {min($spine_high - [[$inst getMaster] getHeight], max($spine_low, $y))}]
    $inst setLocation $x $y
    lappend held $inst
}
puts "bus registers held in place: [llength $held]"

detailed_placement
foreach inst $held { $inst setPlacementStatus FIRM }

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) {*}$repair
foreach inst $held { $inst setPlacementStatus PLACED }
