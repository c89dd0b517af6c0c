# Tile power grid: M1 and M2 rails, M5 vertical and M6 horizontal straps.
# The M6 straps are the tile's power pins, on which the top lands its M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
    -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) \
    -offset $::env(PDN_M6_OFFSET)

# Port column
#
# Every input is captured right behind its pin, and the power virus inverts
# the key and value pins on every beat, so the port buffers and capture flops
# along the pin edge draw the most current in the tile. The regular straps
# leave the VDD rails there 3 um of rail beyond their first strap. One more
# strap pair runs over the port column, between the first VSS and VDD straps.
# The offset counts from the core's west edge, so check that the pins are there.
set west [[[ord::get_db_block] getDieArea] xMin]
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bterm getSigType] eq "SIGNAL" && [[$bpin getBBox] xMin] != $west} {
            error "power grid: pin [$bterm getName] is not on the west edge"
        }
    }
}
add_pdn_stripe -grid tile -layer M5 -width $::env(PDN_M5_WIDTH) -nets {VDD VSS} \
    -offset $::env(PDN_PORT_STRAP_OFFSET) -spacing $::env(PDN_PORT_STRAP_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -number_of_straps 1

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
