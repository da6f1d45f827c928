# ---------------------------------------------------------------------------
# hpu_final_140.toml  Sign-off configuration of the 140 MHz speed grade
# ---------------------------------------------------------------------------
# The final revision with ECO 1 and ECO 2 (the function and ID of
# hpu_final_eco2), synthesized and laid out again with clk at 7.142 ns.
include = "signoff/hpu_final_140.limits.toml"
design  = "designs/hpu_final_140.json"

[files]
synth = "build/hpu_final_140/synth.v"
def   = "build/hpu_final_140/final.def"
gds   = "build/hpu_final_140/final.gds"

# ---------------------------------------------------------------------------
# Frozen from the final revision
# ---------------------------------------------------------------------------
# The speed grade keeps the block's slot in the chip and the TDC array's
# pitch: hpu_final's outline, pin positions and pin order. Everything inside
# is laid out again for its netlist; the floorplan check holds the macros to
# hpu_final's places.
[frozen]
start = "build/hpu_final/final.def"
keep  = ["pins", "pin_order", "outline"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# No power goal: power follows the clock. The run reports it at the sign-off
# workload at 140 MHz, and the run record sets it beside hpu_final's as
# energy per clk cycle. The energy of a cycle does not follow the clock, so
# it keeps the gated release's bound of 68.0 mW at 120 MHz, 566.7 pJ, which
# a loss of clock gating in the grade's synthesis would break.
[[goal]]
figure = "energy_per_cycle_pj"
value  = "power_mw * 1000.0 / 140.0"
max    = 566.7

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
# The kit's model returns the old word when one port reads a word that the
# other writes at the same edge. This model reports it, as the macro has no
# conflict handling.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_140.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.reset_out_n"]
modes  = ["func"]
reason = "outside reset pin, asserted at once and released through two stages on clk"

[[crossing]]
scheme = "reset"
from   = ["rd_rst_n"]
to     = ["u_rd_reset_sync.first_stage", "u_rd_reset_sync.reset_out_n"]
modes  = ["func"]
reason = "outside reset pin, asserted at once and released through two stages on rd_clk"

[[crossing]]
scheme = "reset"
from   = ["u_rd_reset_sync.reset_out_n"]
modes  = ["func"]
reason = "the rd_clk domain's reset reaches the clk side of the result FIFO through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_result_fifo.fifo_flush", "u_result_fifo.read_flush", "u_result_fifo.read_gray", "u_result_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and the flush handshake flags, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_result_fifo.g_word[*].word"]
to     = ["u_result_fifo.res_data", "u_result_fifo.res_last"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The chip feeds the block at both ends of each TopMetal1 strap, 15 um inside
# the die's south and north edges, rather than along the whole strap.
[power]
sources.VDD = [
    ["TopMetal1", 50.850, 15.0], ["TopMetal1", 50.850, 1202.16],
    ["TopMetal1", 120.850, 15.0], ["TopMetal1", 120.850, 1202.16],
    ["TopMetal1", 206.850, 15.0], ["TopMetal1", 206.850, 1202.16],
    ["TopMetal1", 255.865, 15.0], ["TopMetal1", 255.865, 1202.16],
    ["TopMetal1", 304.875, 15.0], ["TopMetal1", 304.875, 1202.16],
    ["TopMetal1", 390.875, 15.0], ["TopMetal1", 390.875, 1202.16],
    ["TopMetal1", 460.875, 15.0], ["TopMetal1", 460.875, 1202.16],
    ["TopMetal1", 545.415, 15.0], ["TopMetal1", 545.415, 1202.16],
    ["TopMetal1", 615.415, 15.0], ["TopMetal1", 615.415, 1202.16],
    ["TopMetal1", 701.415, 15.0], ["TopMetal1", 701.415, 1202.16],
    ["TopMetal1", 750.425, 15.0], ["TopMetal1", 750.425, 1202.16],
    ["TopMetal1", 799.440, 15.0], ["TopMetal1", 799.440, 1202.16],
    ["TopMetal1", 885.440, 15.0], ["TopMetal1", 885.440, 1202.16],
    ["TopMetal1", 955.440, 15.0], ["TopMetal1", 955.440, 1202.16],
    ["TopMetal1", 1039.980, 15.0], ["TopMetal1", 1039.980, 1202.16],
    ["TopMetal1", 1109.980, 15.0], ["TopMetal1", 1109.980, 1202.16],
    ["TopMetal1", 1195.980, 15.0], ["TopMetal1", 1195.980, 1202.16],
    ["TopMetal1", 1244.995, 15.0], ["TopMetal1", 1244.995, 1202.16],
    ["TopMetal1", 1294.005, 15.0], ["TopMetal1", 1294.005, 1202.16],
    ["TopMetal1", 1380.005, 15.0], ["TopMetal1", 1380.005, 1202.16],
    ["TopMetal1", 1450.005, 15.0], ["TopMetal1", 1450.005, 1202.16],
    ["TopMetal1", 1534.545, 15.0], ["TopMetal1", 1534.545, 1202.16],
    ["TopMetal1", 1604.545, 15.0], ["TopMetal1", 1604.545, 1202.16],
    ["TopMetal1", 1690.545, 15.0], ["TopMetal1", 1690.545, 1202.16],
    ["TopMetal1", 1739.560, 15.0], ["TopMetal1", 1739.560, 1202.16],
    ["TopMetal1", 1788.570, 15.0], ["TopMetal1", 1788.570, 1202.16],
    ["TopMetal1", 1874.570, 15.0], ["TopMetal1", 1874.570, 1202.16],
    ["TopMetal1", 1944.570, 15.0], ["TopMetal1", 1944.570, 1202.16],
]
sources.VSS = [
    ["TopMetal1", 46.650, 15.0], ["TopMetal1", 46.650, 1202.16],
    ["TopMetal1", 116.650, 15.0], ["TopMetal1", 116.650, 1202.16],
    ["TopMetal1", 202.650, 15.0], ["TopMetal1", 202.650, 1202.16],
    ["TopMetal1", 251.665, 15.0], ["TopMetal1", 251.665, 1202.16],
    ["TopMetal1", 300.675, 15.0], ["TopMetal1", 300.675, 1202.16],
    ["TopMetal1", 386.675, 15.0], ["TopMetal1", 386.675, 1202.16],
    ["TopMetal1", 456.675, 15.0], ["TopMetal1", 456.675, 1202.16],
    ["TopMetal1", 541.215, 15.0], ["TopMetal1", 541.215, 1202.16],
    ["TopMetal1", 611.215, 15.0], ["TopMetal1", 611.215, 1202.16],
    ["TopMetal1", 697.215, 15.0], ["TopMetal1", 697.215, 1202.16],
    ["TopMetal1", 746.225, 15.0], ["TopMetal1", 746.225, 1202.16],
    ["TopMetal1", 795.240, 15.0], ["TopMetal1", 795.240, 1202.16],
    ["TopMetal1", 881.240, 15.0], ["TopMetal1", 881.240, 1202.16],
    ["TopMetal1", 951.240, 15.0], ["TopMetal1", 951.240, 1202.16],
    ["TopMetal1", 1035.780, 15.0], ["TopMetal1", 1035.780, 1202.16],
    ["TopMetal1", 1105.780, 15.0], ["TopMetal1", 1105.780, 1202.16],
    ["TopMetal1", 1191.780, 15.0], ["TopMetal1", 1191.780, 1202.16],
    ["TopMetal1", 1240.795, 15.0], ["TopMetal1", 1240.795, 1202.16],
    ["TopMetal1", 1289.805, 15.0], ["TopMetal1", 1289.805, 1202.16],
    ["TopMetal1", 1375.805, 15.0], ["TopMetal1", 1375.805, 1202.16],
    ["TopMetal1", 1445.805, 15.0], ["TopMetal1", 1445.805, 1202.16],
    ["TopMetal1", 1530.345, 15.0], ["TopMetal1", 1530.345, 1202.16],
    ["TopMetal1", 1600.345, 15.0], ["TopMetal1", 1600.345, 1202.16],
    ["TopMetal1", 1686.345, 15.0], ["TopMetal1", 1686.345, 1202.16],
    ["TopMetal1", 1735.360, 15.0], ["TopMetal1", 1735.360, 1202.16],
    ["TopMetal1", 1784.370, 15.0], ["TopMetal1", 1784.370, 1202.16],
    ["TopMetal1", 1870.370, 15.0], ["TopMetal1", 1870.370, 1202.16],
    ["TopMetal1", 1940.370, 15.0], ["TopMetal1", 1940.370, 1202.16],
]
