# atu_tile, functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clk
set period 833.3
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Boundary budgets. Each side of the boundary gets 40% of the period outside
# the tile, counted from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# job control and reset from the spine registers
set_input_delay {*}$outside -max $budget [get_ports {rst_n job_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n job_start}]

# key slice
set_input_delay {*}$outside -max $budget [get_ports key_*]
set_input_delay {*}$outside -min 0 [get_ports key_*]

# value slice
set_input_delay {*}$outside -max $budget [get_ports val_*]
set_input_delay {*}$outside -min 0 [get_ports val_*]

# table write port
set_input_delay {*}$outside -max $budget [get_ports tbl_*]
set_input_delay {*}$outside -min 0 [get_ports tbl_*]

# readout
set_input_delay {*}$outside -max $budget [get_ports {rd_sel rd_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rd_sel rd_addr[*]}]
set_output_delay {*}$outside -max $budget [get_ports rd_data[*]]
set_output_delay {*}$outside -min 0 [get_ports rd_data[*]]

# status
set_output_delay {*}$outside -max $budget [get_ports {busy score_ready}]
set_output_delay {*}$outside -min 0 [get_ports {busy score_ready}]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
