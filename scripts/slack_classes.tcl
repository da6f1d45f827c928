# ---------------------------------------------------------------------------
# slack_classes.tcl  Failing endpoints of a layout stage, by path class
# ---------------------------------------------------------------------------
# Reads the stage SLACK_STAGE (6_place, 7_cts, 8_groute or 10_eco) of the
# level in BUILD_DIR and writes BUILD_DIR/SLACK_STAGE_classes.rpt: for setup
# and for hold, the number of endpoints below SLACK_BELOW ns (default 0) and
# the worst slack of each class. 6_place is timed with ideal clocks, as its
# repair is, so hold is not reported there. The classes follow the Design
# Specification's budgets: a path's class is that of its first match below.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set stage [expr {[info exists env(SLACK_STAGE)] ? $env(SLACK_STAGE) : "6_place"}]
set below [expr {[info exists env(SLACK_BELOW)] ? $env(SLACK_BELOW) : 0.0}]
if {$stage ni {6_place 7_cts 8_groute 10_eco}} {
    error "slack_classes: SLACK_STAGE must be 6_place, 7_cts, 8_groute or 10_eco, not '$stage'"
}

read_db $build_dir/$stage.odb
if {$stage eq "6_place"} {
    time_stage 0
    estimate_parasitics -placement
    set hold_scenes {}
} elseif {$stage eq "10_eco"} {
    time_stage 1 signoff_lib_files
    read_corner_parasitics 10_eco
    set hold_scenes $scenes
} else {
    time_stage 1
    if {$stage eq "8_groute"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    set hold_scenes $scenes
}

# Class of a path from its startpoint and endpoint pin names and the cell of
# its endpoint
proc path_class {from to to_cell} {
    if {[regexp {^u_(bank|lane_\d+\.u_bank)_\d+\.u_sram/[AB]_DOUT} $from]} {
        return "bank read capture"
    }
    if {[regexp {^u_list_\d+\.u_sram/[AB]?_?DOUT} $from]} {
        return "list read capture"
    }
    if {[regexp {\.u_sram/} $to]} {
        return "macro inputs"
    }
    if {[regexp {^(tdc_|cmd_|res_)} $from] || [regexp {^(tdc_|cmd_|res_)} $to]} {
        return "TDC, command and result ports"
    }
    if {[string match sg13g2_*lgcp_* $to_cell]} {
        return "clock gate enables"
    }
    if {[regexp {^(scan_|rst_n|rd_rst_n)} $from] || [regexp {^scan_} $to]} {
        return "scan and reset ports"
    }
    if {[string match u_command.reply_value* $to]} {
        return "command read multiplexer"
    }
    if {[regexp {^u_(lane|scanner|merge|sequencer|command|readout|result_fifo|bank|list)} $to -> unit]} {
        return [dict get {
            lane "lane loop" scanner "scanner correction and compare" merge "merge"
            sequencer "sequencer" command "command decoder" readout "readout"
            result_fifo "result FIFO" bank "bank and list registers"
            list "bank and list registers"} $unit]
    }
    return "other"
}

set classes {}
foreach delay {max min} {
    set delay_scenes [expr {$delay eq "max" ? {func_slow shift_slow} : $hold_scenes}]
    foreach scene $delay_scenes {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200000 \
            -endpoint_path_count 1 -sort_by_slack -slack_max $below]
        foreach path $paths {
            set from  [get_full_name [get_property $path startpoint]]
            set end   [get_property $path endpoint]
            set to    [get_full_name $end]
            set cell  [get_property [get_property $end instance] ref_name]
            set class [path_class $from $to $cell]
            set slack [get_property $path slack]
            set key   [list $delay $class]
            dict lappend classes $key [list $slack $scene $from $to]
        }
    }
}

set report [open $build_dir/${stage}_classes.rpt w]
puts $report "# $stage of [file tail $build_dir]: endpoints below $below ns by class, setup at the slow"
puts $report "# corner in both modes[expr {$stage eq {6_place} ? ", ideal clocks" : ", hold at both corners in both modes"}]"
puts $report [format "%-5s %-32s %6s %9s  %-10s %s" kind class count "worst ns" scene "worst path"]
foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set rows {}
    dict for {key ends} $classes {
        lassign $key key_delay class
        if {$key_delay ne $delay} continue
        set worst [lindex [lsort -real -index 0 $ends] 0]
        set count [llength [lsort -unique [lmap end $ends {lindex $end 3}]]]
        lappend rows [list $class $count {*}$worst]
    }
    if {![llength $rows]} {
        puts $report [format "%-5s %-32s %6d" $kind none 0]
    }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row class count slack scene from to
        puts $report [format "%-5s %-32s %6d %9.3f  %-10s %s -> %s" $kind $class $count $slack $scene $from $to]
    }
}
close $report
puts "slack_classes: wrote $build_dir/${stage}_classes.rpt"
