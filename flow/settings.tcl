# ---------------------------------------------------------------------------
# settings.tcl  Paths and settings shared by the layout stages
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and paths
# ---------------------------------------------------------------------------
set design      stonechat_hpu
set root        [file dirname [file dirname [file normalize [info script]]]]
set level       [expr {[info exists env(LEVEL)] ? $env(LEVEL) : "hpu_base"}]
set build_dir   [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "$root/build/$level"}]
set netlist     $build_dir/synth.v
set sdc_file    [expr {[info exists env(SDC_FILE)] ? $env(SDC_FILE) : "$root/constraints/func.sdc"}]

# Modes, and the scenes in which both are timed, named MODE_CORNER. The
# speed grade hpu_final_140 has constraints of its own in both modes, since
# its shift mode keeps bounds of clk's functional period; make passes them.
set mode_sdc(func)  $sdc_file
set mode_sdc(shift) [expr {[info exists env(SHIFT_SDC_FILE)] ? $env(SHIFT_SDC_FILE) :
                           [file join $root constraints shift.sdc]}]
set scenes {func_slow func_fast shift_slow shift_fast}
set threads     4

set_thread_count $threads

# ---------------------------------------------------------------------------
# Process kit
# ---------------------------------------------------------------------------
set pdk         $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set list_master RM_IHPSG13_1P_256x64_c2_bm_bist
set site        CoreSite

# Sign-off reads the platform's technology LEF, so the layout uses it too. Its
# TopMetal1 via rules differ from the kit's copy (viagen56 for viaTop1Array).
set tech_lef    $platform/lef/sg13g2_tech.lef
set lef_files   [list $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                      $pdk/sg13g2_sram/lef/$bank_master.lef \
                      $pdk/sg13g2_sram/lef/$list_master.lef]

# The SRAM views have no -40 C corner, so the fast corner takes their -55 C one.
set corner_names {slow typ fast}
array set cell_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}
foreach corner $corner_names {
    set lib_files($corner) [list \
        $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib \
        $pdk/sg13g2_sram/lib/${bank_master}_$sram_corner($corner).lib \
        $pdk/sg13g2_sram/lib/${list_master}_$sram_corner($corner).lib]
}

# Sign-off reads the platform's copy of the cell Liberty (revision 0.1.3),
# whose pin capacitances and delays are a few percent below the kit's
# (0.1.4). The routed results are timed with it, so that they read as
# sign-off does. The stages' own repairs keep the kit's files.
foreach corner $corner_names {
    set signoff_lib_files($corner) [lreplace $lib_files($corner) 0 0 \
        $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_low         sg13g2_tielo/L_LO
set tie_high        sg13g2_tiehi/L_HI

set power_net   VDD
set ground_net  VSS

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is derived from the area that synthesis reports with scan flops
# (synth_area.txt), less its buffers, which the floorplan drops:
#
#   rows       = cell area / 0.50
#   core area  = rows + macros + halos
#
# The bank row with 50 um channels (8 x 219.77 + 4 x 50 + 3 x 5 = 1,973 um)
# fixes the core width. The frozen base netlist has 0.450 mm2 of cells, which
# at 50% needs 0.8965 mm2 of rows, so the core is 316 rows tall (1,194.48 um,
# 1.65:1, die 1.64:1). The ten rows below a 1.6:1 core were taken from the
# south strip, which keeps the north region for the scanners, merges and
# control, where the final revision adds its logic. Width is rounded to sites
# and height to rows, and the width left after eight banks and three gaps is
# shared by the four channels. The margins keep the core on the site and row
# grid counted from the die origin.
set core_width      1973.28
set core_height     1194.48
set core_margin_x   10.08
set core_margin_y   11.34
set south_strip     113.40
set bank_gap        5.00
set channel_min     50.00
set macro_halo      4.00

# ---------------------------------------------------------------------------
# Tracks and pins
# ---------------------------------------------------------------------------
# Tracks on the cell grid (0.48 um sites, 0.42 um in y) rather than the
# layer pitches, which miss the cells' pins.
set track_x_pitch   0.48
set track_y_pitch   0.42
set signal_layers   {Metal2 Metal3 Metal4 Metal5}
set pin_layer_ns    Metal2
set pin_layer_ew    Metal3
set pin_pitch_ns    1.92
set pin_pitch_ew    1.68

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width      0.44
set strap_width_m5  2.00
set strap_gap_m5    2.00
set strap_width_tm1 2.20
set strap_gap_tm1   2.00
set list_strap_pitch 20.00

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Timing-driven global placement stays off. With the mirrored bank row and
# repair after placement it raised the channel overflow two to four times
# and left no better slack than repair alone. At a density of 0.60 two of
# twelve placements (six seeds on each of two netlists) split the scanners
# across the bank row and left about 1,200 tracks over, and 0.55 kept every
# one of them under 15.
set place_density   0.55
set place_timing    0

# Tied macro pins of one value share a tie cell within this span along the
# pin edge. A bank edge carries one bit every 17.7 um, with five pins tied low
# and two tied high among its ten, so a bit's tied pins mostly share one cell
# of each value.
set tie_span        12.0
set tie_fanout      8

# Setup repair in the final revision aims 0.3 ns above zero. With repair to
# zero its command read path kept a buffer_2 driving 384 fF and an AOI22
# driving 115 fF at 1.2 and 1.5 ns of slew, and ended at +0.14 ns at
# sign-off. The base keeps the repair that it was released with.
set setup_repair_args [expr {[string match hpu_final* $level] ? {-setup_margin 0.3} : {}}]

# Hold repair keeps the same setup margin in the 140 MHz grade. Without it,
# the hold repair after the tree put a 0.70 ns delay cell on TDC inputs that
# needed about 0.15 ns at the fast corner, and left them 0.15 ns of their
# 1.49 ns budget at the slow one.
set hold_repair_args [expr {$level eq "hpu_final_140" ? {-setup_margin 0.3} : {}}]

# The routed repair round mends setup up to 0.15 ns, and up to 0.3 ns in the
# 140 MHz grade. There a lane 1 count path left the round at +0.26 ns with
# an OAI21 of the smallest size driving 151 fF across 220 um at 1.45 ns of
# slew, where the flow's extraction read 0.125 ns worse than sign-off's.
set routed_setup_margin [expr {$level eq "hpu_final_140" ? 0.3 : 0.15}]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# At 7.142 ns the bank read capture needs the macros clocked at least 0.56 ns
# ahead of the registers at the slow corner (Design Specification, Section
# 3.1), and the macro inputs kept +0.6 ns of setup with the 0.73 ns that the
# macro tree alone gives. The 140 MHz grade therefore delays the registers'
# clk tree at its root by two buffers, about 0.28 ns, for a lead of 1.00 ns.
# The 120 MHz levels add none.
set register_clock_delay [expr {$level eq "hpu_final_140" ? {sg13g2_buf_4 sg13g2_buf_4} : {}}]

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# All overflow is vertical, in the bank channels and the gaps, which are the
# only vertical passages through the 685 um bank row. Trial detailed routes
# of the placed design ended without a violation in under 10 s both from a
# global route at 0.65 on Metal2 (some 3,000 tracks over) and at these
# values, so the vertical layers keep a smaller reserve. Metal2 takes 0.3,
# which is known to route well on IHP with these tracks. The horizontal
# layers, which have room everywhere, keep theirs.
array set route_adjustment {
    Metal2  0.30
    Metal3  0.50
    Metal4  0.10
    Metal5  0.15
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each corner's file is the nominal extraction with its capacitance unit
# scaled, since the kit's maximum and minimum rule sets lie about 12% either
# side of the nominal one in capacitance. Resistance stays nominal, so these
# files scale capacitance alone. Sign-off writes its corner files in the same
# way, from one extraction with the nominal rules. The hand-off files also
# carry the kit's corner resistance (handoff.tcl).
set rc_rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set corner_scale {slow 1.12 fast 0.88}

# ---------------------------------------------------------------------------
# Stage helpers
# ---------------------------------------------------------------------------
proc read_libraries {corner {libraries lib_files}} {
    upvar #0 $libraries files
    foreach lib $files($corner) {
        read_liberty $lib
    }
}

proc open_stage {name} {
    read_db $::build_dir/$name.odb
    read_libraries slow
}

# Both modes at the slow and fast corners, as at sign-off. Once the tree is
# built its clocks are propagated, and the port budgets count from the mean
# arrival.
proc open_timed_stage {name tree_built} {
    read_db $::build_dir/$name.odb
    time_stage $tree_built
}

# The same for a layout already read
proc time_stage {tree_built {libraries lib_files}} {
    upvar #0 $libraries files
    read_libraries slow $libraries
    read_libraries fast $libraries
    set ::clock_tree_built $tree_built
    foreach mode {func shift} {
        read_sdc -mode $mode $::mode_sdc($mode)
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $files($corner)
        }
        if {$tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal [lindex $::signal_layers 0]-[lindex $::signal_layers end]
}

# ---------------------------------------------------------------------------
# Netlist tracing, for the scan stitch, the spares and the checks
# ---------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# The input port at the root of a clock or reset net, through buffers,
# inverters and clock gates.
proc root_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Centre of an instance, in database units
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bank or list number of a macro from its instance path, 5 for u_bank_5/u_sram,
# u_bank_5.u_sram or u_lane_2/u_bank_1/u_sram, and -1 if none is found
proc macro_number {name kind} {
    if {[regexp "u_lane_(\\d+).*u_${kind}_(\\d+)" $name -> lane index]} {
        return [expr {2 * $lane + $index % 2}]
    }
    if {[regexp "u_${kind}_(\\d+)" $name -> index]} {
        return $index
    }
    return -1
}

# Tied macro pins of one value within tie_span along a macro's pin edge, up
# to tie_fanout of them, share the tie cell nearest their middle. Repair
# gives each tied pin a cell of its own again, so this follows every repair.
proc share_macro_ties {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tie_masters [list [lindex [split $::tie_high /] 0] [lindex [split $::tie_low /] 0]]
    set before  [tie_count $block $tie_masters]
    set shared  0
    set spare   {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set along_y [expr {[$box dy] > [$box dx]}]
        set ties {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach driver [$net getITerms] {
                set master [[$driver getInst] getMaster]
                if {[$driver isOutputSignal] && [$master getName] in $tie_masters} {
                    set pin [$iterm getBBox]
                    set along [expr {$along_y ? [$pin yMin] : [$pin xMin]}]
                    lappend ties [list [$master getName] $along [$driver getInst] $iterm]
                }
            }
        }
        set runs {}
        foreach kind $tie_masters {
            set run {}
            foreach tie [lsort -integer -index 1 [lsearch -all -inline -index 0 $ties $kind]] {
                if {[llength $run] && ([llength $run] == $::tie_fanout ||
                        [lindex $tie 1] - [lindex $run 0 1] > $::tie_span * $dbu)} {
                    lappend runs $run
                    set run {}
                }
                lappend run $tie
            }
            if {[llength $run]} {
                lappend runs $run
            }
        }
        foreach run $runs {
            set net [[lindex $run [expr {[llength $run] / 2}] 3] getNet]
            foreach tie $run {
                lassign $tie kind along inst iterm
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                    lappend spare $inst
                }
            }
            incr shared
        }
    }

    # Tie cells left without a load
    foreach inst [lsort -unique $spare] {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "$stage: tie cells $before before sharing, [tie_count $block $tie_masters] after, $shared shared by macro pins"
}

proc tie_count {block masters} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            incr count
        }
    }
    return $count
}

# Cut resistances of the technology LEF, by layer
proc lef_cut_resistances {} {
    set source [open $::tech_lef]
    set lines [split [read $source] \n]
    close $source
    set found {}
    set layer ""
    foreach line $lines {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            lappend found $layer $ohms
        }
    }
    return $found
}

# setRC.tcl sets the vias to a tenth of the kit's resistance for the wire
# estimates, and the saved databases keep that. The cut layers get the LEF's
# values back first, as sign-off has them.
proc prepare_extraction {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} [lef_cut_resistances] {
        [$tech findLayer $layer] setResistance $ohms
    }
    source [file join $::root tools extraction.tcl]
}

# Copies of a SPEF file in pF, given as pairs of file name and capacitance
# unit
proc write_scaled_spef {source_file copies} {
    set source [open $source_file]
    set text [read $source]
    close $source
    foreach {target_file scale} $copies {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $source_file"
        }
        set target [open $target_file w]
        puts -nonewline $target $scaled
        close $target
    }
}

# Extraction drops the router's patches, so it follows the saved stage.
proc write_corner_parasitics {stage} {
    prepare_extraction
    extract_parasitics -ext_model_file $::rc_rules
    set nominal $::build_dir/$stage.spef
    write_spef $nominal
    set copies {}
    foreach corner {slow fast} {
        lappend copies $::build_dir/${stage}_$corner.spef $::corner_scale($corner)
    }
    write_scaled_spef $nominal $copies
    file delete $nominal
}

proc read_corner_parasitics {stage} {
    foreach scene $::scenes {
        read_spef -corner $scene $::build_dir/${stage}_[lindex [split $scene _] 1].spef
    }
}

# Worst paths of both kinds and the limit faults of a stage
proc worst_slack {delay scenes} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scenes -sort_by_slack] 0]
    return [get_property $path slack]
}

# Worst slack of each scene and delay into the log after PREFIX, and into
# FILE_NAME if one is given, returned as a dictionary by scene and delay
proc report_scenes {prefix {file_name ""}} {
    set lines {}
    set slacks {}
    foreach scene $::scenes {
        foreach delay {max min} {
            set slack [worst_slack $delay $scene]
            dict set slacks $scene $delay $slack
            set line [format "%-10s %-4s worst slack %8.3f ns" $scene $delay $slack]
            puts "$prefix $line"
            lappend lines $line
        }
    }
    if {$file_name ne ""} {
        set report [open $file_name w]
        puts $report [join $lines \n]
        close $report
    }
    report_tns -digits 3
    report_tns -min -digits 3
    return $slacks
}

proc write_stage_reports {stage} {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        > $::build_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        > $::build_dir/${stage}_hold.rpt
    report_check_types -violators -max_slew -max_capacitance -max_fanout \
        > $::build_dir/${stage}_limits.rpt
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb.tmp
    file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}
