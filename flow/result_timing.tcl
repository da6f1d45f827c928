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
set report [open $build_dir/10_eco_timing.rpt w]
foreach scene $scenes {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
        set line [format "%-10s %-4s worst slack %8.3f ns" $scene $delay [get_property $path slack]]
        puts $report $line
        puts "result: $line"
    }
}
close $report
report_tns -digits 3
report_tns -min -digits 3
write_stage_reports 10_eco
