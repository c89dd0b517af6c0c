# Central units drawn together around the middle channel. The first placement
# spreads the sequencer, quantizer, table builder, normalizer and status
# along the whole spine, which makes the wire on their paths to the east
# pins and to each other change by about 100 ps from one placement to the
# next. A band of the spine around the middle channel becomes a region that
# holds those units, and the spine is placed again.
#
# The placer keeps every cell that is not a member out of a region, so the
# cells that the first placement put inside the band join it too. The region
# is dropped again before scan stitching, so that repair and clock buffers,
# which join no group, can go anywhere.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Middle channel, between the two middle tiles by head index
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> head]} {
        dict set tile_boxes $head [$inst getBBox]
    }
}
set heads [lsort -integer [dict keys $tile_boxes]]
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

# Cell area of the central units and of the rest of the spine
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

# Each central cell moves into the band, keeping its order along the spine,
# and the placement goes on from there.
foreach inst $central {
    lassign [$inst getLocation] x y
    set y [expr {round($band_low + ($y - $spine_low) * double($band_high - $band_low) / ($spine_high - $spine_low))}]
    $inst setLocation $x $y
}
puts [format "central units: %d cells, %.0f um2, moved into the band from %.1f to %.1f um" \
    [llength $central] $central_area [um $band_low] [um $band_high]]

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
