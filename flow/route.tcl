# ---------------------------------------------------------------------------
# route.tcl  Global route with repair, then detailed route
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The global step reads 7_cts and writes 8_groute, the detail step reads
# 8_groute and writes 9_route.
set step $env(ROUTE_STEP)
if {$step ni {global detail}} {
    error "route: ROUTE_STEP must be global or detail, not '$step'"
}

set diode_cell   sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_margin  0.10

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
# Both modes are timed at the slow and fast corners, as at sign-off. Scenes
# are named MODE_CORNER.
proc open_routing_stage {name} {
    open_timed_stage $name 1
    foreach layer $::signal_layers {
        set_global_routing_layer_adjustment $layer $::route_adjustment($layer)
    }
}

# Gcell edges and tracks over the reserves, from the congestion report
proc report_overflow {stage file_name} {
    set edges 0
    set tracks 0
    if {[file exists $file_name]} {
        set report [open $file_name]
        foreach line [split [read $report] \n] {
            if {[regexp {congestion:(\d+)} $line -> over]} {
                incr edges
                incr tracks $over
            }
        }
        close $report
    }
    puts "route: $stage, $edges gcell edges and $tracks tracks over the reserves"
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
if {$step eq "global"} {
    open_routing_stage 7_cts

    # A route that needs more tracks than a layer has stops the flow here.
    # Overflow against the reserves alone is reported and left to the
    # detailed router.
    set congestion_file $build_dir/8_groute_congestion.rpt
    file delete $congestion_file
    global_route -congestion_report_file $congestion_file
    report_overflow "global route" $congestion_file

    # Repair on global routes
    estimate_parasitics -global_routing
    report_scenes "route: global route,"

    global_route -start_incremental
    repair_design
    repair_timing -setup {*}$setup_repair_args
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
    share_macro_ties route
    detailed_placement
    global_route -end_incremental

    # The repaired netlist is routed afresh. The incremental update keeps the
    # old routes and sends the new nets round them, which left 36 tracks over
    # the reserves in channels 1 and 2, against 6 from a fresh route.
    file delete $congestion_file
    global_route -congestion_report_file $congestion_file
    report_overflow "repaired global route" $congestion_file

    # Antennas
    # Diodes are placed beside the gates whose nets break the ratio, and the
    # touched nets are routed again.
    repair_antennas $diode_cell -ratio_margin 10
    check_antennas -report_file $build_dir/8_groute_antennas.rpt

    # Fillers
    # Plain fillers go in ahead of detailed routing. The kit's decap cells
    # are left out, since they break rule M1.b.
    filler_placement $filler_cells
    global_connect
    check_placement -verbose -report_file_name $build_dir/8_groute_check.rpt

    estimate_parasitics -global_routing
    report_scenes "route: repaired global route,"
    report_design_area

    save_stage 8_groute

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
} else {
    open_routing_stage 8_groute

    # The router alone takes twice the threads of the other steps.
    set_thread_count [expr {2 * $threads}]
    set start [clock milliseconds]
    detailed_route -output_drc $build_dir/9_route_drc.rpt -verbose 1
    puts [format "route: detailed route took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    set_thread_count $threads

    check_antennas -report_file $build_dir/9_route_antennas.rpt
    save_stage 9_route

    # Parasitics for the ECO stage
    write_corner_parasitics 9_route
}
