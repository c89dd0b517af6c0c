# Filler cells, final database and netlist, then extraction

source flow/load.tcl

# Every row is filled, decaps first
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $::env(OUT)/6_final.v
write_sdc $::env(OUT)/6_final.sdc

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/6_final.spef
