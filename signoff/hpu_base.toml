# ---------------------------------------------------------------------------
# hpu_base.toml  Sign-off configuration of the base revision
# ---------------------------------------------------------------------------
include = "signoff/hpu_base.limits.toml"
design  = "designs/hpu_base.json"

[files]
synth = "build/hpu_base/synth.v"
def   = "build/hpu_base/final.def"
gds   = "build/hpu_base/final.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
