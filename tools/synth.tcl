# Synthesis of one level with gatesyn.
# Inputs come from the make include as environment variables.

proc env_list {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries, slow corner
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
set_dont_use [env_list SYNTH_DONT_USE]

# Registers stay as written, with their names and polarity, so that the
# sign-off RTL check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_options [list -top $::env(TOP)]
foreach box [env_list SYNTH_BLACKBOX] { lappend rtl_options -blackbox $box }
foreach {name value} [env_list SYNTH_PARAMETERS] { lappend rtl_options -parameter $name=$value }
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Units stay apart so that cells can be counted per unit
set_keep_hierarchy -all -across -min_size $::env(SYNTH_UNIT_SIZE)

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist -flat -paths $out/synth.v
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_results > $out/results.rpt
