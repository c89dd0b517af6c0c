# atu_top, functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clk
set period 833.3
create_clock -name clk -period $period [get_ports clk]

# axil_clk is divided by two from clk outside the unit, with its rising edges
# on every second rising edge of clk, so we declare it at its own port as
# generated from clk and time the paths between the two as synchronous.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
# Its period as a number, since a generated clock reads period 0 until timing is updated
set axil_period [expr {2 * $period}]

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

# Port budgets, counted from the mean clock arrival at the registers
set core_side [at_mean_arrival clk]
set axil_side [at_mean_arrival axil_clk]

# key and value streams (west, shared SRAM)
set_input_delay {*}$core_side -max 375 [get_ports {s_axis_key_tdata[*] s_axis_key_tuser[*] s_axis_key_tlast s_axis_key_tvalid}]
set_input_delay {*}$core_side -min 0 [get_ports {s_axis_key_tdata[*] s_axis_key_tuser[*] s_axis_key_tlast s_axis_key_tvalid}]
set_output_delay {*}$core_side -max 375 [get_ports s_axis_key_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_key_tready]
set_input_delay {*}$core_side -max 375 [get_ports {s_axis_value_tdata[*] s_axis_value_tuser[*] s_axis_value_tlast s_axis_value_tvalid}]
set_input_delay {*}$core_side -min 0 [get_ports {s_axis_value_tdata[*] s_axis_value_tuser[*] s_axis_value_tlast s_axis_value_tvalid}]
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
# The chip holds scan_in low while the unit is in functional mode, as it
# holds scan_en. Without this the path from the south pins to the first tile
# at the north end would be timed at the core clock for no function.
set_case_analysis 0 [get_ports scan_in[*]]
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
