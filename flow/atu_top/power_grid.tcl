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
