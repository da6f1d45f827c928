# ---------------------------------------------------------------------------
# result_timing.tcl  Routed result timed with the sign-off Liberty
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# A session of its own, so that the stage's repairs keep the kit's Liberty
# and the layout does not change.
read_db $build_dir/10_eco.odb
time_stage 1 signoff_lib_files
read_corner_parasitics 10_eco

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_scenes result: $build_dir/10_eco_timing.rpt
write_stage_reports 10_eco
