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
