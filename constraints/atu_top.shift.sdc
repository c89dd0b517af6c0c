# atu_top, scan shift mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clk
set period 10000
create_clock -name clk -period $period [get_ports clk]

# The tester drives both clock ports at 100 MHz with aligned edges, so axil_clk
# stays generated from clk, now at the same period.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]
# Its period as a number, since a generated clock reads period 0 until timing is updated
set axil_period $period

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays, counted from the mean clock arrival
set core_side [at_mean_arrival clk]
set axil_side [at_mean_arrival axil_clk]

# key and value streams (west, shared SRAM)
# With scan_en at 1 no register loads these inputs: every flop behind them is
# a scan flop that takes its scan input. The kit's SDFH checks hold at D by one
# arc with no condition on SE, so the ports keep their hold check, here from a
# minimum delay equal to the maximum. Functional mode times the same paths for
# hold from 0.
set_input_delay {*}$core_side -max 375 [get_ports {s_axis_key_tdata[*] s_axis_key_tuser[*] s_axis_key_tlast s_axis_key_tvalid}]
set_input_delay {*}$core_side -min 375 [get_ports {s_axis_key_tdata[*] s_axis_key_tuser[*] s_axis_key_tlast s_axis_key_tvalid}]
set_output_delay {*}$core_side -max 375 [get_ports s_axis_key_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_key_tready]
set_input_delay {*}$core_side -max 375 [get_ports {s_axis_value_tdata[*] s_axis_value_tuser[*] s_axis_value_tlast s_axis_value_tvalid}]
set_input_delay {*}$core_side -min 375 [get_ports {s_axis_value_tdata[*] s_axis_value_tuser[*] s_axis_value_tlast s_axis_value_tvalid}]
set_output_delay {*}$core_side -max 375 [get_ports s_axis_value_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_value_tready]

# query and context streams (east, vector unit)
set_input_delay {*}$core_side -max 330 [get_ports {s_axis_query_tdata[*] s_axis_query_tlast s_axis_query_tvalid m_axis_ctx_tready}]
set_input_delay {*}$core_side -min 0 [get_ports {s_axis_query_tdata[*] s_axis_query_tlast s_axis_query_tvalid m_axis_ctx_tready}]
set_output_delay {*}$core_side -max 330 [get_ports {s_axis_query_tready m_axis_ctx_tdata[*] m_axis_ctx_tlast m_axis_ctx_tvalid}]
set_output_delay {*}$core_side -min 0 [get_ports {s_axis_query_tready m_axis_ctx_tdata[*] m_axis_ctx_tlast m_axis_ctx_tvalid}]

# AXI4-Lite control (south)
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_side -max 830 $axil_inputs
set_input_delay {*}$axil_side -min 0 $axil_inputs
set_output_delay {*}$axil_side -max 830 $axil_outputs
set_output_delay {*}$axil_side -min 0 $axil_outputs

# scan chains (south)
set_input_delay {*}$core_side -max [expr {0.4 * $period}] [get_ports scan_in[*]]
set_input_delay {*}$core_side -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_side -max [expr {0.4 * $period}] [get_ports scan_out[*]]
set_output_delay {*}$core_side -min 0 [get_ports scan_out[*]]

# Asynchronous resets
# rst_n and axil_rst_n are asynchronous at the pins, and each reaches only the
# first flop of a two-flop synchronizer on its own clock (u_core_reset on clk,
# u_axil_reset on axil_clk). Every ready output comes from a flop behind the
# synchronized reset, so no path runs from a reset pin to an output. We bound
# the path from each pin to its synchronizer's first flop to two periods of
# that clock, and drop hold because the edge may come at any time against it.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {2 * $axil_period}] -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
