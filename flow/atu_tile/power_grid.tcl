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

# Trunk root column
#
# The clk trunk's root driver stands at the core's centre
# (flow/atu_tile/clock_trunk.tcl), midway between a VSS and a VDD strap, and
# drives every tap of the trunk: with the gate taps split, sign-off's IR
# check put the tile's worst drop on its rails (0.418% on VDD against the
# tile's share of 0.4%), 1.35 um from the via stacks on either side. One
# more strap pair runs there, VDD then VSS, between the regular VSS strap
# west of the centre and the VDD strap east of it, so that both supplies
# have a via stack under the root's own width.
set centre [expr {([[[ord::get_db_block] getCoreArea] xMin] + [[[ord::get_db_block] getCoreArea] xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set root_strap [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron]) + $::env(PDN_ROOT_STRAP_OFFSET)}]
if {abs($root_strap - $centre) > 0.6} {
    error "power grid: the root's VDD strap at $root_strap um is not within 0.6 um of the core's centre at $centre um"
}
add_pdn_stripe -grid tile -layer M5 -width $::env(PDN_M5_WIDTH) -nets {VDD VSS} \
    -offset $::env(PDN_ROOT_STRAP_OFFSET) -spacing $::env(PDN_PORT_STRAP_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -number_of_straps 1

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
