# Top floorplan: eight tiles in one column, tile 0 at the north, with the
# spine as a strip of standard cells along the west edge of the die

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Tiles by their head index, which runs from north to south
proc head_of {name} {
    if {![regexp {(\d+)} $name -> head]} { error "no head index in tile name $name" }
    return $head
}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [list [head_of [$inst getName]] [$inst getName]] }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]
if {[llength $tiles] != 8} { error "expected eight tiles, found [llength $tiles]: $tiles" }
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Outline
set margin $::env(CORE_MARGIN)
set spine $::env(SPINE_WIDTH)
set channel $::env(CHANNEL)
set column_x [expr {$margin + $spine + $::env(TILE_HALO)}]
set die_width [expr {$column_x + $tile_width + $::env(EAST_MARGIN)}]
set die_height [expr {2 * $margin + 8 * $tile_height + 7 * $channel}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Rows only in the spine; the tile column and its channels hold no cells
set spine_east [expr {$margin + $spine}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set sites [expr {int(($spine_east - $margin) * $dbu / [$site getWidth])}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

# Tiles, all in R0 so that every west edge faces the spine. Each lies on the
# M4 pitch, so that its pins meet the top's M4 tracks.
set tile_y {}
set y [expr {$die_height - $margin}]
foreach name $tiles {
    set y [expr {floor(($y - $tile_height) / 0.048) * 0.048}]
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [um $column_x] [um $y]
    $inst setPlacementStatus FIRM
    dict set tile_y $name $y
    set y [expr {$y - $channel}]
}

# Pins
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}

proc spread {names layers edge from to} {
    if {![llength $names]} { error "no ports for the $edge edge between $from and $to" }
    set step [expr {($to - $from) / [llength $names]}]
    set at [expr {$from + $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $::die_width $at] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
        incr index
    }
}

# Key and value slices enter the west edge level with the tile pins that
# they feed, so that each bit crosses the spine on one horizontal track.
set tile_pin_y {}
foreach mterm [$tile_master getMTerms] {
    set box [$mterm getBBox]
    dict set tile_pin_y [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set layers $::env(WEST_PIN_LAYERS)
foreach name $tiles {
    set head [head_of $name]
    set bottom [dict get $tile_y $name]
    set index 0
    foreach {port pin width} {s_axis_key_tdata key_data 128 s_axis_key_tuser key_scale 16
                              s_axis_value_tdata val_data 128 s_axis_value_tuser val_scale 16} {
        for {set bit 0} {$bit < $width} {incr bit} {
            set y [expr {$bottom + [dict get $tile_pin_y "$pin\[$bit\]"]}]
            place_pin -pin_name "$port\[[expr {$width * $head + $bit}]\]" \
                -layer [lindex $layers [expr {[incr index] % [llength $layers]}]] \
                -location [list 0 $y] -force_to_die_boundary
        }
    }
}

# Stream valid, last and ready beside the sequencer, in the middle channel.
# The core clock enters there too, so that its tree starts halfway along
# the spine and reaches both ends with half the latency.
set middle_channel [expr {[dict get $tile_y [lindex $tiles 3]] - $channel}]
spread [ports_matching {s_axis_key_tvalid s_axis_key_tlast s_axis_key_tready clk
                        s_axis_value_tvalid s_axis_value_tlast s_axis_value_tready}] \
    $::env(WEST_PIN_LAYERS) west [expr {$middle_channel + 1}] [expr {$middle_channel + $channel - 1}]

# Query and context on the east edge, in the three middle channels. The
# handshakes take the middle one, nearest the sequencer and the normalizer.
set east [ports_matching {s_axis_query_tdata* s_axis_query_tvalid s_axis_query_tlast s_axis_query_tready
                          m_axis_ctx_tvalid m_axis_ctx_tlast m_axis_ctx_tready m_axis_ctx_tdata*}]
set share [expr {([llength $east] + 2) / 3}]
foreach above {2 3 4} part {0 1 2} {
    set bottom [expr {[dict get $tile_y [lindex $tiles $above]] - $channel}]
    spread [lrange $east [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] \
        $::env(EAST_PIN_LAYERS) east [expr {$bottom + 0.5}] [expr {$bottom + $channel - 0.5}]
}

# Control, AXI4-Lite clock, resets and scan at the south end of the spine
spread [ports_matching {rst_n axil_clk axil_rst_n scan_en scan_in* scan_out* s_axil_*}] \
    $::env(SOUTH_PIN_LAYERS) south [expr {$margin + 0.5}] [expr {$spine_east - 0.5}]

# Taps and power grid
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
source flow/atu_top/power_grid.tcl
pdngen

# Scan flops in place of plain ones
source flow/scan_swap.tcl

save_stage 1_floorplan
