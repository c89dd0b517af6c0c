# Netlists of one routed level, written from the DEF that sign-off read

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT).v
write_verilog -include_pwr_gnd $::env(OUT).physical.v
