# STONECHAT-HPU peak search unit, final revision, 140 MHz speed grade
# For the 560 MHz coarse counter: clk is a quarter of it. The TDC array's
# arbitration and window-gate fan-out keep their times in ns, so every port
# budget, the uncertainties, the scan shift rate and rd_clk are those of the
# 120 MHz part.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, both clock ports at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# TDC port
[[timing.port]]
name = "tdc_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"
load_ff = 10

# Command stream
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 10

# Result stream, on rd_clk
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

# Four increments per cycle, from the workload run
[[goal]]
figure = "bench_increments_per_cycle"
min = 4.0


# Outline frozen with the base RTL: die 1,993.44 x 1,217.16 um (1.64:1),
# which starts the base netlist at 50% utilization
[[goal]]
figure = "die_area_um2"
min = 2426300
max = 2426400
