# Tile floorplan: a tall 2:1 outline whose long west edge faces the spine

source flow/load.tcl

# Outline
set width $::env(TILE_WIDTH)
set height [expr {2 * $width}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pins, all on the west edge. From north to south the bands follow the data:
# keys and the table feed the lanes in the north half, values and the
# readout belong to the accumulators in the south half, and the clock and
# job control sit in the middle where the score path crosses over.
set block [ord::get_db_block]
set pin_layers $::env(PIN_LAYERS)

proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} { lappend matched $name }
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}

proc place_band {patterns top bottom} {
    set names [ports_matching $patterns]
    set step [expr {($top - $bottom) / [llength $names]}]
    set y [expr {$top - $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y - $step}]
        incr index
    }
}

set top [expr {$height - $margin}]
set span [expr {$height - 2 * $margin}]
foreach {band share} {
    {key_valid key_beat key_end key_scale* key_data*}              0.20
    {tbl_we tbl_pair* tbl_head_we tbl_qsum* tbl_qexp* tbl_entries*} 0.24
    {clk rst_n job_start scan_en busy score_ready}                 0.04
    {val_valid val_beat val_end val_scale* val_data*}              0.20
    {rd_sel rd_addr* rd_data*}                                     0.32
} {
    set bottom [expr {$top - $share * $span}]
    place_band $band $top $bottom
    set top $bottom
}

# Scan pins sit in the eight bands that the chains are stitched in, each
# chain entering at the north end of its band and leaving at the south end.
set chains $::env(SCAN_CHAINS)
set band_height [expr {$span / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band_top [expr {$height - $margin - $chain * $band_height}]
    place_pin -pin_name "scan_in\[$chain\]" -layer [lindex $pin_layers 0] \
        -location [list 0 [expr {$band_top - 0.5}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer [lindex $pin_layers 0] \
        -location [list 0 [expr {$band_top - $band_height + 0.5}]] -force_to_die_boundary
}

# Taps and power grid
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
source flow/atu_tile/power_grid.tcl
pdngen

# Scan flops in place of plain ones
source flow/scan_swap.tcl

save_stage 1_floorplan
