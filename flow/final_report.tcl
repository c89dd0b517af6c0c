# Timing of the final database at both corners, each on the extracted
# parasitics, which are read before the constraints (flow/load.tcl)

source flow/load.tcl
set reports $::env(OUT)/reports/6_final
source flow/report.tcl
