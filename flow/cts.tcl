# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, early macro clocks and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
# Both modes are timed at the slow and fast corners in one session, as at
# sign-off, so that hold is also repaired on the paths that only scan shift
# times. Scenes are named MODE_CORNER.
open_timed_stage 6_place 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 5 [get_pins $pin]}
    foreach line [split $text \n] {
        if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "cts: no rising clock arrival at $pin"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------------------
# Scan input buffers
# ---------------------------------------------------------------------------
# Port buffering passes over inputs held by case analysis, which leaves each
# scan input wired straight to the first flop of its chain. Every input port
# other than a clock gets a buffer of its own here if it has none.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_property $source full_name]
        lappend clock_ports $port
        set clock_of($port) [get_property $clock full_name]
    }
}
set clock_ports [lsort -unique $clock_ports]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} continue
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads [$net getITerms]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_\d+$} [$master getName]]} continue
    set box  [$port getBBox]
    set name [regsub -all {[\[\]]} [$port getName] _]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name ${name}port_buffer -net_name ${name}port
}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# Every macro input needs 0.85 to 1.20 ns of hold at the slow corner, so the
# macros are clocked about 0.6 ns ahead of the registers. They are taken off
# the clock nets before the registers' tree is built, since the tree builder
# would balance them against the registers, and get a tree of their own.
set macro_pins {}
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macro_pins $port $iterm
            $iterm disconnect
        }
    }
}

# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------
# IHP's fanout limit of 8 binds the leaves as well as the data nets.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root    sg13g2_buf_16
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root -sink_clustering_size 8

# Register clock delay
# The speed grade's cells go between each port that clocks macros and the
# root of its register tree, beside that root.
# The tool numbers the names it is given, so each cell is renamed to
# PORT_register_delay_N, N counted from the root, and the net that it drives
# to PORT_register_delay_N_net, since a net may not share a cell's name.
foreach port [expr {[llength $register_clock_delay] ? [dict keys $macro_pins] : {}}] {
    set index 0
    foreach cell $register_clock_delay {
        set net   [[$block findBTerm $port] getNet]
        set first [lindex [$net getITerms] 0]
        set loads [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        lassign [centre [$first getInst]] x y
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${port}_register_delay -net_name ${port}_register_delay
        set delay_net [$first getNet]
        set delay     [[$delay_net getFirstOutput] getInst]
        set name      ${port}_register_delay_[incr index]
        if {![$delay rename $name] || ![$delay_net rename ${name}_net]} {
            error "cts: cannot name the delay cell [$delay getName] $name and its net [$delay_net getName] ${name}_net"
        }
    }
    puts "cts: [llength $register_clock_delay] delay cells ahead of the $port register tree"
}

# ---------------------------------------------------------------------------
# Macro trees
# ---------------------------------------------------------------------------
# The macro tree starts at the clock port, ahead of the registers' root
# buffer. Built of the two strongest buffers, its 18 sinks are reached about
# 0.6 ns before the registers' mean arrival, which sets the offset. The root
# buffer stands at the point of the core nearest the port.
set macro_buffers {sg13g2_buf_8 sg13g2_buf_16}
set macro_nets {}
dict for {port iterms} $macro_pins {
    set port_term [$block findBTerm $port]
    set port_box  [[lindex [$port_term getBPins] 0] getBBox]
    set core      [$block getCoreArea]
    set root_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax])}]
    set root_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax])}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $tree_root] macro_clock_root_$port]
    set net  [odb::dbNet_create $block macro_clock_$port]
    $net setSigType CLOCK
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [$port_term getNet]
    [$root findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend macro_nets [$net getName]
    puts "cts: [llength $iterms] macro clock pins of $port on [$net getName]"
}
clock_tree_synthesis -buf_list $macro_buffers -sink_clustering_size 8 -clk_nets $macro_nets

report_cts -out_file $build_dir/7_cts_tree.rpt

# ---------------------------------------------------------------------------
# Port budgets from the built tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $mode_sdc($mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The hold margin of 0.1 ns covers the macro inputs, whose hold rises with
# the slew of their data.
set hold_margin 0.10

estimate_parasitics -placement
repair_design
repair_timing -setup {*}$setup_repair_args
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
share_macro_ties cts

detailed_placement
check_placement -verbose -report_file_name $build_dir/7_cts_check.rpt
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_scenes cts:

# Insertion delay and skew of the registers, and the macro clocks against
# their mean
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set report [open $build_dir/7_cts_clocks.rpt w]
puts $report [format "%-7s %-6s %8s %8s %8s %8s %8s %8s" clock corner registers "min ns" "mean ns" "max ns" "macros" "ahead ns"]
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    foreach corner {slow fast} {
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set arrival [clock_arrival [get_property $pin full_name] func_$corner]
            if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
                lappend macros $arrival
            } else {
                lappend registers $arrival
            }
        }
        set register_mean [mean $registers]
        set ahead [expr {[llength $macros] ? [format %8.3f [expr {$register_mean - [mean $macros]}]] : "-"}]
        puts $report [format "%-7s %-6s %8d %8.3f %8.3f %8.3f %8d %8s" $name $corner [llength $registers] \
            [tcl::mathfunc::min {*}$registers] $register_mean [tcl::mathfunc::max {*}$registers] \
            [llength $macros] $ahead]
        set clock_mean($name,$corner) $register_mean
    }
}
puts $report ""
foreach corner {slow fast} {
    with_output_to_variable text {report_clock_skew -scenes func_$corner -digits 3}
    puts $report "Clock skew, $corner corner\n$text"
}
close $report

# Macro pins at both corners
# Each macro's lead over the registers' mean arrival must lie in the window
# of its master at the level's clk period, which the make rule writes from
# the macros' Liberty. Outside it the read capture or its hold fails.
set window_file $build_dir/7_cts_lead_window.txt
set window_source [open $window_file]
foreach line [split [read $window_source] \n] {
    if {[regexp {^(\S+)\s+(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> master corner least most]} {
        set lead_window($master,$corner) [list $least $most]
    } elseif {![regexp {^(#.*)?$} $line]} {
        error "cts: unread line in $window_file: $line"
    }
}
close $window_source

set lead_faults {}
set checked 0
set report [open $build_dir/7_cts_macros.rpt w]
puts $report [format "%-20s %-6s %9s %9s %9s %9s %9s %9s" macro corner "clock ns" "ahead ns" "hold ns" "setup ns" \
    "least ns" "most ns"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr checked
    set name   [$inst getName]
    set cell   [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clocks {}
    dict for {port iterms} $macro_pins {
        foreach iterm $iterms {
            if {[$iterm getInst] eq $inst} {
                lappend clocks "$name/[[$iterm getMTerm] getName]"
                set clock $clock_of($port)
            }
        }
    }
    foreach corner {slow fast} {
        set arrival [mean [lmap pin $clocks {clock_arrival $pin func_$corner}]]
        set ahead [expr {$clock_mean($clock,$corner) - $arrival}]
        set hold  [get_property [lindex [find_timing_paths -path_delay min -to $inputs -scenes func_$corner -sort_by_slack] 0] slack]
        set setup [get_property [lindex [find_timing_paths -path_delay max -to $inputs -scenes func_$corner -sort_by_slack] 0] slack]
        set master [[$inst getMaster] getName]
        if {![info exists lead_window($master,$corner)]} {
            error "cts: $window_file gives no lead window for $master at the $corner corner"
        }
        lassign $lead_window($master,$corner) least most
        puts $report [format "%-20s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $name $corner $arrival $ahead $hold $setup \
            $least $most]
        if {$ahead < $least || $ahead > $most} {
            lappend lead_faults [format "%s leads by %.3f ns at the %s corner, outside %.3f to %.3f ns" \
                $name $ahead $corner $least $most]
        }
    }
}
close $report
if {!$checked} {
    error "cts: no macro found for the lead check"
}
if {[llength $lead_faults]} {
    puts "cts: macro clock lead check FAILED"
    foreach fault $lead_faults {
        puts "cts:   $fault"
    }
    error "cts: [llength $lead_faults] macro clock leads outside their window"
}
puts "cts: macro clock lead check passed, $checked macros at two corners each in their window"

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $build_dir/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $build_dir/7_cts_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
    > $build_dir/7_cts_limits.rpt

save_stage 7_cts
