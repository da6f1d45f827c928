# ---------------------------------------------------------------------------
# func_140.sdc  Functional mode constraints, 140 MHz grade
# ---------------------------------------------------------------------------
# Written by scripts/speed_grade_sdc.py from func.sdc, with clk's period
# 7.142 ns in every bound that follows it. Edit func.sdc, not this copy.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk    -period 7.142 [get_ports clk]
create_clock -name rd_clk -period 10.0  [get_ports rd_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Scan off
# The chains are idle in this mode, so scan_en is held low by case analysis.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_arrival    [at_mean_arrival clk]
set rd_clk_arrival [at_mean_arrival rd_clk]

# TDC port
set tdc_inputs  [get_ports {tdc_valid* tdc_zone* tdc_time* tdc_marker}]
set tdc_outputs [get_ports {tdc_gate*}]
set_input_delay  {*}$clk_arrival -max 5.4 $tdc_inputs
set_input_delay  {*}$clk_arrival -min 0.0 $tdc_inputs
set_output_delay {*}$clk_arrival -max 5.4 $tdc_outputs
set_output_delay {*}$clk_arrival -min 0.0 $tdc_outputs

# Command stream
set cmd_inputs  [get_ports {cmd_valid cmd_last cmd_data*}]
set cmd_outputs [get_ports {cmd_ready}]
set_input_delay  {*}$clk_arrival -max 3.7 $cmd_inputs
set_input_delay  {*}$clk_arrival -min 0.0 $cmd_inputs
set_output_delay {*}$clk_arrival -max 3.7 $cmd_outputs
set_output_delay {*}$clk_arrival -min 0.0 $cmd_outputs

# Result stream
set res_inputs  [get_ports {res_ready}]
set res_outputs [get_ports {res_valid res_last res_data*}]
set_input_delay  {*}$rd_clk_arrival -max 4.0 $res_inputs
set_input_delay  {*}$rd_clk_arrival -min 0.0 $res_inputs
set_output_delay {*}$rd_clk_arrival -max 4.0 $res_outputs
set_output_delay {*}$rd_clk_arrival -min 0.0 $res_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# scan_in reaches only the SCD pins, which scan_en = 0 deselects, so the scan
# inputs are held at 0 as well and leave no untimed path behind.
set_case_analysis 0 [get_ports scan_in*]

# The chain ends drive the scan outputs in this mode too. Those paths keep a
# bound of one clk period and have no hold check, since the ports carry no
# data here and have no budget.
set_max_delay 7.142 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# rst_n and rd_rst_n clear their reset synchronizers at once and carry no
# clock. Each is bounded to one period of its domain and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Same bound for the readout reset, on rd_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rd_rst_n]
set_false_path -hold -from [get_ports rd_rst_n]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# clk and rd_clk are asynchronous. The result FIFO and the reset and status
# synchronizers cross between them, bounded to the shorter period so that a
# Gray pointer reaches the far side before it can change again. Hold has no
# meaning between unrelated edges.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rd_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rd_clk]
# Same bound from the readout side back to clk.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks clk]
