# ---------------------------------------------------------------------------
# extraction.tcl  Extraction engine for the routed stages
# ---------------------------------------------------------------------------

# The engine of commit 79f63564 keeps coupling as sign-off's extractor does
# (within 1% in sum on hpu_final_eco1). The default engine kept 47% more,
# and 5.8% more total capacitance on the median net.
set_extraction_version 79f63564
