# ---------------------------------------------------------------------------
# shift_140.sdc  Scan shift mode constraints, 140 MHz grade
# ---------------------------------------------------------------------------
# Written by scripts/speed_grade_sdc.py from shift.sdc, with clk's period
# 7.142 ns in every bound that follows it. Edit shift.sdc, not this copy.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester drives both clock ports at 25 MHz.
create_clock -name clk    -period 40.0 [get_ports clk]
create_clock -name rd_clk -period 40.0 [get_ports rd_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Scan on
# The chains shift while scan_en is held high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# clk ports and chains 0 to 6
set clk_inputs  [get_ports {tdc_valid* tdc_zone* tdc_time* tdc_marker cmd_valid cmd_last cmd_data*
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {tdc_gate* cmd_ready
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_arrival -max 10.0 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0.0  $clk_inputs
set_output_delay {*}$clk_arrival -max 10.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0  $clk_outputs

# rd_clk ports and chain 7
set rd_clk_inputs  [get_ports {res_ready scan_in[7]}]
set rd_clk_outputs [get_ports {res_valid res_last res_data* scan_out[7]}]
set_input_delay  {*}$rd_clk_arrival -max 10.0 $rd_clk_inputs
set_input_delay  {*}$rd_clk_arrival -min 0.0  $rd_clk_inputs
set_output_delay {*}$rd_clk_arrival -max 10.0 $rd_clk_outputs
set_output_delay {*}$rd_clk_arrival -min 0.0  $rd_clk_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# rst_n and rd_rst_n stay high while the chains shift, but they still clear
# their reset synchronizers at once and carry no clock. Each is bounded to one
# functional period of its domain and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Same bound for the readout reset.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rd_rst_n]
set_false_path -hold -from [get_ports rd_rst_n]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# No chain mixes clocks, but the tester's two clocks keep no fixed phase.
# Paths between them keep the functional bound of the shorter period and have
# no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rd_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rd_clk]
# Same bound from the readout side back to clk.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks clk]
