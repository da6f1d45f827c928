# ---------------------------------------------------------------------------
# eco.tcl  Repair round on the routed design
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set diode_cell   sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extracted hold slack under 30 ps is mended here too, since the sign-off
# extraction is a separate run and may read a few picoseconds worse. Setup
# is mended up to routed_setup_margin, 0.15 ns but in the 140 MHz grade: with
# no margin the final revision's register read path left this round at
# +0.03 ns, closer than the two extractions agree.
set setup_margin $routed_setup_margin
set hold_margin  0.03

# ---------------------------------------------------------------------------
# Modes, corners and parasitics
# ---------------------------------------------------------------------------
# Both modes are timed at the slow and fast corners on the extracted
# parasitics of the detailed route, as at sign-off. Scenes are named
# MODE_CORNER.
open_timed_stage 9_route 1
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
read_corner_parasitics 9_route

set block [ord::get_db_block]

proc drc_count {file_name} {
    drt::check_drc -output_file $file_name
    set report [open $file_name]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

# A macro pin that a shared tie cell drives along the pin edge can break the
# antenna rule on Metal2, out of a diode's reach. Each such pin is given a
# tie cell of its own beside it, and the net is routed again.
proc split_tie_faults {report_file} {
    set block   [ord::get_db_block]
    set masters [list [lindex [split $::tie_high /] 0] [lindex [split $::tie_low /] 0]]
    set channel [open $report_file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
            set pin [list $inst_name $pin_name]
        } elseif {[string match *VIOLATED* $line]} {
            lappend pins $pin
        }
    }
    close $channel
    set count 0
    foreach pin [lsort -unique $pins] {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $masters} continue
        set master [[$driver getInst] getMaster]
        set name   eco_tie_[incr count]
        set tie    [odb::dbInst_create $block $master ${name}_cell]
        set net    [odb::dbNet_create $block $name]
        set box    [$iterm getBBox]
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED
        [$tie findITerm [[$driver getMTerm] getName]] connect $net
        $iterm disconnect
        $iterm connect $net
    }
    puts "eco: $count macro pins split from shared tie cells for the antenna rule"
}

# ---------------------------------------------------------------------------
# What is left
# ---------------------------------------------------------------------------
set late  [worst_slack max $scenes]
set early [worst_slack min $scenes]

with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
set limit_faults [regexp -all -line {VIOLATED} $limits]

set antenna_faults [check_antennas -report_file $build_dir/10_eco_antennas_before.rpt]
set drc_faults [drc_count $build_dir/10_eco_drc_before.rpt]

puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d limit, %d antenna and %d DRC faults" \
    $late $early $limit_faults $antenna_faults $drc_faults]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------
if {$late < $setup_margin || $early < $hold_margin || $limit_faults || $antenna_faults || $drc_faults} {

    # Pins and places of every signal net, to find those that the round touches
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set before [$net getName] [net_shape $net]
    }

    remove_fillers
    global_route -start_incremental

    # Repair aims 10% inside the slew and capacitance limits, since the
    # repaired nets are judged again on new wires. Without the margin one
    # bank address pin of the final revision stayed 20 ps over.
    if {$limit_faults} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    if {$late < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$early < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    share_macro_ties eco
    if {$antenna_faults} {
        split_tie_faults $build_dir/10_eco_antennas_before.rpt
    }
    detailed_placement

    # Wires of nets whose pins were added, removed or moved are routed anew.
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $touched nets routed anew"
    global_route -end_incremental

    repair_antennas $diode_cell -ratio_margin 10
    detailed_route -verbose 1

    filler_placement $filler_cells
    global_connect
    check_placement -verbose -report_file_name $build_dir/10_eco_check.rpt

    set antenna_faults [check_antennas -report_file $build_dir/10_eco_antennas.rpt]
    set drc_faults [drc_count $build_dir/10_eco_drc.rpt]
    puts "eco: after the round, $antenna_faults antenna and $drc_faults DRC faults"
} else {
    puts "eco: nothing to repair"
}

save_stage 10_eco

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
# The stage's reports come from the result timing, which reads the
# sign-off Liberty in a session of its own.
write_corner_parasitics 10_eco
read_corner_parasitics 10_eco
report_scenes "eco: after,"

with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
set limit_faults [regexp -all -line {VIOLATED} $limits]
if {$limit_faults} {
    puts $limits
    error "eco: $limit_faults slew, capacitance or fanout faults left"
}
