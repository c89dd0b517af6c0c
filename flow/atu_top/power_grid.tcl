# Top power grid. The spine has M1 and M2 rails with M5 and M6 straps as in
# the tile. M7 straps run north to south over the spine and the tiles and
# land on the tiles' M6 straps. M8 (horizontal) and M9 (vertical) carry power
# alone and feed the bumps, which the sign-off configuration gives as sources
# over each pad's footprint.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid spine -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid spine -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET) -extend_to_boundary
add_pdn_stripe -grid spine -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET) -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET) -extend_to_boundary

# Ground straps at the west corners
#
# The bump array is centred on the die with a VDD bump nearest the origin,
# so both west corners hold a VDD bump and the spine's ground current there
# runs 70 um or more over M8 and M9 to the nearest VSS bump. Narrow VSS
# straps fill the gaps of the regular M8 and M9 straps between the corner and
# the outermost VSS pads: on M9 west of the first column of VSS pads, on M8
# beyond the first and last VSS pad of that column. Note that pdngen drops a
# strap without a message when it comes within about 1.05 um of a regular
# one, while the kit asks for 1.0 um beside wide metal.
proc ground_gap_straps {layer low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set origin [expr {($vertical ? [[$block getCoreArea] xMin] : [[$block getCoreArea] yMin]) / double($dbu)}]
    set length [expr {$vertical ? [[$block getDieArea] dy] : [[$block getDieArea] dx]}]
    set pitch [expr {$::env(PDN_${layer}_PITCH) / 2.0}]
    set regular $::env(PDN_${layer}_WIDTH)
    set width $::env(PDN_CORNER_STRAP_WIDTH)
    set spacing [expr {[[[ord::get_db_tech] findLayer $layer] getSpacing [expr {round($regular * $dbu)}] $length] / double($dbu)}]
    if {$width + 2 * $spacing > $pitch - $regular} {
        error "power grid: a $width um strap does not fit between the $layer straps"
    }
    set first [expr {$::env(PDN_${layer}_OFFSET) - $pitch / 2}]
    set from [expr {int(ceil(($low + $width / 2 - $origin - $first) / $pitch - 1e-6))}]
    set to [expr {int(floor(($high - $width / 2 - $origin - $first) / $pitch + 1e-6))}]
    if {$to < $from} { return }
    add_pdn_stripe -grid spine -layer $layer -width $width -nets VSS -pitch $pitch \
        -offset [expr {$first + $from * $pitch}] -number_of_straps [expr {$to - $from + 1}] -extend_to_boundary
}

set outline [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set outline_width [expr {[$outline dx] / double($units)}]
set outline_height [expr {[$outline dy] / double($units)}]
set bump_pitch $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set bump_columns [expr {max(1, round($outline_width / $bump_pitch))}]
set bump_rows [expr {max(1, round($outline_height / $bump_pitch))}]
set west_column [expr {($outline_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set south_row [expr {($outline_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set north_row [expr {$south_row + ($bump_rows - 1) * $bump_pitch}]
ground_gap_straps M9 0 [expr {$west_column - $half_pad}]
# The south straps keep inside the core, since one in the margin stretches
# the M7 straps down into it, where the south pins are.
set core_south [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($units)}]
ground_gap_straps M8 $core_south [expr {$south_row + $bump_pitch - $half_pad}]
if {($bump_rows - 1) % 2 == 0} {
    ground_gap_straps M8 [expr {$north_row - $bump_pitch + $half_pad}] $outline_height
}

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# The kit's rules want the M6 to M7 and M8 to M9 cuts further apart than the
# grid builder puts them by default.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells atu_tile -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
