# ---------------------------------------------------------------------------
# place.tcl  Global placement, then repair and detailed placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The global step reads 3_pdn and writes 4_gpl, the detail step reads
# 5_spares and writes 6_place. The scan chains are stitched and the spare
# islands made in between.
set step $env(PLACE_STEP)
if {$step ni {global detail}} {
    error "place: PLACE_STEP must be global or detail, not '$step'"
}

# Worst setup paths by the unit that holds their endpoint, for the RTL owners.
# Bits of one bus count once, so each line is a distinct path.
proc report_unit_paths {file_name count} {
    set ends [find_timing_paths -path_delay max -group_path_count 20000 \
        -endpoint_path_count 1 -sort_by_slack -slack_max 1.0]
    set lines {}
    set seen  [dict create]
    set found [dict create]
    foreach end $ends {
        set from [get_full_name [get_property $end startpoint]]
        set to   [get_full_name [get_property $end endpoint]]
        set unit [expr {[regexp {^(u_[a-z_]+(_\d+)?)[./]} $to -> name] ? $name : "ports"}]
        set key  [regsub -all {\[\d+\]} "$from $to" {[*]}]
        if {[dict exists $seen $key]} continue
        if {[dict exists $found $unit] && [dict get $found $unit] >= $count} continue
        dict set seen $key 1
        dict incr found $unit
        lappend lines [list $unit [get_property $end slack] $from $to]
    }
    set report [open $file_name w]
    puts $report [format "%-16s %9s  %s" unit "slack ns" "startpoint -> endpoint"]
    foreach line [lsort -index 0 [lsort -real -index 1 $lines]] {
        lassign $line unit slack from to
        puts $report [format "%-16s %9.3f  %s -> %s" $unit $slack $from $to]
    }
    close $report
}

proc read_timing {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal [lindex $::signal_layers 0]-[lindex $::signal_layers end]
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
if {$step eq "global"} {
    open_stage 3_pdn
    read_timing

    set start [clock milliseconds]
    if {$place_timing} {
        global_placement -density $place_density -timing_driven
    } else {
        global_placement -density $place_density
    }
    puts [format "place: global placement took %.1f s" \
        [expr {([clock milliseconds] - $start) / 1000.0}]]

    save_stage 4_gpl

# ---------------------------------------------------------------------------
# Repair and detailed placement
# ---------------------------------------------------------------------------
} else {
    open_stage 5_spares
    read_timing

    # Gaps in the constraints stop the flow here, after the chains are stitched
    # and before any repair hides them.
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
        > $build_dir/6_place_check_setup.rpt
    set report [open $build_dir/6_place_check_setup.rpt]
    set gaps [regexp -all -line {^Warning} [read $report]]
    close $report
    if {$gaps} {
        error "place: check_setup found $gaps kinds of gap, see 6_place_check_setup.rpt"
    }

    # Repair
    repair_tie_fanout $tie_low
    repair_tie_fanout $tie_high

    estimate_parasitics -placement
    buffer_ports
    repair_design

    # Setup repair
    # The paths before it show the logic depth of the RTL itself.
    report_unit_paths $build_dir/6_place_units_before_repair.rpt 10
    repair_timing -setup {*}$setup_repair_args

    # Tie cells of the macros
    # This runs after repair, which would part them again.
    share_macro_ties place

    # Detailed placement
    detailed_placement
    check_placement -verbose -report_file_name $build_dir/6_place_check.rpt

    global_connect
    foreach net [list $power_net $ground_net] {
        check_power_grid -net $net -error_file $build_dir/6_place_$net.rpt
    }

    # Reports
    estimate_parasitics -placement
    report_design_area
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        > $build_dir/6_place_setup.rpt
    report_check_types -violators -max_slew -max_capacitance -max_fanout \
        > $build_dir/6_place_limits.rpt
    report_unit_paths $build_dir/6_place_units.rpt 10

    save_stage 6_place
    write_def $build_dir/6_place.def
}
