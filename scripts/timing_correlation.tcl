# ---------------------------------------------------------------------------
# timing_correlation.tcl  Flow timing against sign-off's parasitics
# ---------------------------------------------------------------------------
# Times the routed layout of the level in BUILD_DIR twice with the Liberty
# that sign-off reads: once with the flow's extraction (10_eco_CORNER.spef)
# and once with the parasitics that the sign-off run wrote
# (SIGNOFF_DIR/parasitics). The ten worst setup endpoints of func at the slow
# corner and the ten worst hold endpoints of each mode at the fast corner,
# by either set of parasitics, are listed with both slacks. Fails if the
# flow reads an endpoint more than CORRELATION_LIMIT ns (default 0.1) better
# than sign-off's parasitics do, which could hide a miss, or a file is
# missing. Where the flow reads worse by more, the report says so and the
# run does not fail: the repairs then keep more margin than they need.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set signoff_dir $env(SIGNOFF_DIR)
set limit [expr {[info exists env(CORRELATION_LIMIT)] ? $env(CORRELATION_LIMIT) : 0.1}]
set count 10

foreach corner {slow fast} {
    set flow_spef($corner) $build_dir/10_eco_$corner.spef
    set signoff_spef($corner) $signoff_dir/parasitics/$cell_corner($corner).spef
    foreach file [list $flow_spef($corner) $signoff_spef($corner)] {
        if {![file readable $file]} {
            error "timing_correlation: cannot read $file"
        }
    }
}

read_db $build_dir/final.odb
time_stage 1 signoff_lib_files

proc read_signoff_parasitics {} {
    foreach scene $::scenes {
        read_spef -corner $scene $::signoff_spef([lindex [split $scene _] 1])
    }
}

# The ten worst endpoints of each check over every path group, and the
# worst slack of any path into each
proc worst_endpoints {checks} {
    set found {}
    foreach {delay scene} $checks {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack]
        set seen {}
        foreach path [lsort -real -command compare_slack $paths] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {$name in $seen} continue
            lappend seen $name
            lappend found [list $delay $scene $pin]
            if {[llength $seen] == $::count} break
        }
    }
    return $found
}

proc compare_slack {first second} {
    return [expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}]
}

proc endpoint_slack {delay scene pin} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin -sort_by_slack] 0]
    return [get_property $path slack]
}

set checks {max func_slow min func_fast min shift_fast}
read_signoff_parasitics
set signoff_endpoints [worst_endpoints $checks]

read_corner_parasitics 10_eco
set endpoints [worst_endpoints $checks]
foreach entry $signoff_endpoints {
    lassign $entry delay scene pin
    if {[lsearch -exact [lmap known $endpoints {string cat [lindex $known 0] [lindex $known 1] [get_full_name [lindex $known 2]]}] \
            "$delay$scene[get_full_name $pin]"] < 0} {
        lappend endpoints $entry
    }
}
set flow_slacks [lmap entry $endpoints {endpoint_slack {*}$entry}]

read_signoff_parasitics
set worst 0.0
set optimistic 0.0
set lines {}
foreach entry $endpoints flow_slack $flow_slacks {
    lassign $entry delay scene pin
    set signoff_slack [endpoint_slack $delay $scene $pin]
    set difference [expr {$flow_slack - $signoff_slack}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
    }
    set optimistic [expr {max($optimistic, $difference)}]
    lappend lines [format "%-5s %-10s %9.3f %9.3f %7.3f  %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
        $scene $flow_slack $signoff_slack $difference [get_full_name $pin]]
}

set report [open $build_dir/timing_correlation.rpt w]
puts $report [format "%-5s %-10s %9s %9s %7s  %s" kind scene "flow ns" "sign-off" "diff" endpoint]
puts $report [join $lines \n]
set summary [format "largest difference %.3f ns, largest with the flow better %.3f ns, limit %.3f ns" \
    $worst $optimistic $limit]
if {-$worst > $limit} {
    append summary [format "; the flow reads %.3f ns worse than sign-off's parasitics, over the limit" [expr {-$worst}]]
}
puts $report $summary
close $report
puts "timing_correlation: $summary, [llength $lines] endpoints"
if {$optimistic > $limit || [llength $lines] < 3 * $count} {
    error "timing_correlation: FAIL"
}
puts "timing_correlation: PASS"
