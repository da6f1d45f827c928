# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Open items
# A miss that signoff/pending lists under floorplan_NAME is printed as open
# and does not fail the check. A listed item that passes fails it, so that
# the row is removed.
set pending {}
set pending_file [file join $root signoff pending]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $channel
}

set passed 0
set failed 0
set open_items 0
proc judge {name ok detail} {
    set listed [dict exists $::pending floorplan_$name]
    if {$ok && !$listed} {
        incr ::passed
        puts "check_floorplan: pass  $name  $detail"
    } elseif {$ok} {
        incr ::failed
        puts "check_floorplan: FAIL  $name  $detail, but signoff/pending still lists floorplan_$name"
    } elseif {$listed} {
        incr ::open_items
        puts "check_floorplan: OPEN  $name  $detail ([dict get $::pending floorplan_$name])"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL  $name  $detail"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set ratio  [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]

judge outline_size [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] \
    [format "core %.2f x %.2f um, settings %.2f x %.2f um" $width $height $core_width $core_height]
judge outline_ratio [expr {$ratio >= 1.55 && $ratio <= 1.65}] \
    [format "die %.3f:1 with the long edge south, 1.55 to 1.65 allowed" $ratio]
set margins [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] \
    [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
judge outline_margin [expr {[tcl::mathfunc::min {*}$margins] >= 9.0 && [tcl::mathfunc::max {*}$margins] <= 12.0}] \
    "die margins [lmap margin $margins {format %.2f $margin}] um, 9 to 12 allowed"

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------
# The base netlist must start at 50% or above. The final revision fits the
# same outline, and its band allows a point of growth over its first netlist
# (60.8%). The 140 MHz grade of the final revision keeps that band.
array set utilization_band {hpu_base {50.0 53.0} hpu_final {51.0 62.0} hpu_final_140 {51.0 62.0}}
# The figure is the one measured after the scan stitch, before repair
# (utilization.rpt), since repair resizes and removes netlist cells.
set utilization_file $env(UTIL_REPORT)
set channel [open $utilization_file]
set found [regexp -line {^utilization: starting utilization\s+([\d.]+) %} [read $channel] -> utilization]
close $channel
if {!$found} {
    error "check_floorplan: no starting utilization in $utilization_file"
}
# An ECO level starts from its revision's placed netlist and keeps its band.
regsub {_eco\d+$} $level {} revision
if {[info exists utilization_band($revision)]} {
    lassign $utilization_band($revision) low high
    judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f %%, %.0f to %.0f %% allowed" $utilization $low $high]
} else {
    judge utilization 0 "no target for level $level"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
array set banks {}
array set lists {}
set macro_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        set banks([macro_number [$inst getName] bank]) $inst
    } elseif {$master eq $list_master} {
        set lists([macro_number [$inst getName] list]) $inst
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
judge macro_count [expr {[llength $macro_insts] == 10 && \
    [lsort -integer [array names banks]] eq {0 1 2 3 4 5 6 7} && \
    [lsort -integer [array names lists]] eq {0 1}}] \
    "[llength $macro_insts] macros, banks [lsort -integer [array names banks]], lists [lsort -integer [array names lists]]"
if {[llength [array names banks]] != 8 || [llength [array names lists]] != 2} {
    puts "check_floorplan: $passed passed, $failed failed"
    exit 1
}

# Side of the macro that holds its signal pins
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set gaps [list [list [expr {$py0 - $y0}] south] [list [expr {$y1 - $py1}] north] \
                       [list [expr {$px0 - $x0}] west]  [list [expr {$x1 - $px1}] east]]
        lappend sides [lindex [lsort -real -index 0 $gaps] 0 1]
    }
    return [lsort -unique $sides]
}

# Macro placement of the base revision
# The final revision keeps every macro's place and orientation. They are
# read from the base's placed DEF as text, since one database holds one
# design.
if {[info exists env(BASE_DEF)]} {
    set base_macros [dict create]
    set channel [open $env(BASE_DEF)]
    set text [read $channel]
    close $channel
    set base_dbu [expr {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> value] ? $value : 0}]
    foreach {line name master x y orient} [regexp -all -inline -- \
            {-\s+(\S+)\s+(RM_IHPSG13_\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $text] {
        set orient [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]
        dict set base_macros [string map {\\ {}} $name] [list $x $y $orient]
    }
    set moved {}
    foreach inst $macro_insts {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {$base_dbu != $dbu} {
            lappend moved "$name (database units $base_dbu against $dbu)"
        } elseif {![dict exists $base_macros $name]} {
            lappend moved "$name (not in the base)"
        } elseif {[dict get $base_macros $name] ne [list $x $y [$inst getOrient]]} {
            lappend moved "$name at $x $y [$inst getOrient], base [dict get $base_macros $name]"
        }
    }
    judge macro_frozen [expr {[dict size $base_macros] == 10 && [llength $moved] == 0}] \
        "[dict size $base_macros] macros in the base, [llength $moved] moved[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
}

foreach number [lsort -integer [array names banks]] {
    set inst $banks($number)
    set want_orient [expr {$number % 2 ? "MXR90" : "R90"}]
    set want_side   [expr {$number % 2 ? "west" : "east"}]
    set side [pin_side $inst]
    judge bank_${number}_orientation [expr {[$inst getOrient] eq $want_orient && $side eq $want_side}] \
        "[$inst getName] [$inst getOrient], pins on the $side edge, $want_orient with pins $want_side wanted"
}
foreach number {0 1} {
    set inst $lists($number)
    set side [pin_side $inst]
    judge list_${number}_orientation [expr {[$inst getOrient] eq "R0" && $side eq "south"}] \
        "[$inst getName] [$inst getOrient], pins on the $side edge, R0 with pins south wanted"
}

# Bank row
set row_ok 1
set detail {}
for {set number 0} {$number < 8} {incr number} {
    lassign [box_um [$banks($number) getBBox]] bank_x0($number) bank_y0($number) bank_x1($number) bank_y1($number)
    if {abs($bank_y0($number) - ($core_y0 + $south_strip)) > 0.01} {
        set row_ok 0
        lappend detail "bank $number at y $bank_y0($number)"
    }
}
for {set lane 0} {$lane < 4} {incr lane} {
    set west [expr {2 * $lane}]
    set east [expr {2 * $lane + 1}]
    set channel [expr {$bank_x0($east) - $bank_x1($west)}]
    if {$channel < $channel_min} {
        set row_ok 0
        lappend detail [format "channel %d is %.2f um" $lane $channel]
    }
    if {$lane < 3} {
        set gap [expr {$bank_x0([expr {$east + 1}]) - $bank_x1($east)}]
        if {$gap < 0 || $gap > $bank_gap + 0.5} {
            set row_ok 0
            lappend detail [format "gap after pair %d is %.2f um" $lane $gap]
        }
    }
}
judge bank_row $row_ok [expr {$row_ok ? "eight banks above the south strip, pairs facing across their channels" : [join $detail "; "]}]

lassign [box_um [$lists(0) getBBox]] list0_x0 list0_y0 list0_x1 list0_y1
lassign [box_um [$lists(1) getBBox]] list1_x0 list1_y0 list1_x1 list1_y1
judge list_places [expr {abs($list0_y1 - $core_y1) < 0.01 && abs($list1_y1 - $core_y1) < 0.01 && \
    abs($list0_x0 - $core_x0) < 0.01 && abs($list1_x1 - $core_x1) < 0.01}] \
    "list 0 at the north-west corner, list 1 at the north-east corner"

# Overlaps and core
set overlap {}
foreach first $macro_insts {
    lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
    if {$ax0 < $core_x0 - 0.001 || $ay0 < $core_y0 - 0.001 || $ax1 > $core_x1 + 0.001 || $ay1 > $core_y1 + 0.001} {
        lappend overlap "[$first getName] leaves the core"
    }
    if {[$first getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend overlap "[$first getName] is [$first getPlacementStatus]"
    }
    foreach second $macro_insts {
        if {[$first getName] >= [$second getName]} continue
        lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
        if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
            lappend overlap "[$first getName] overlaps [$second getName]"
        }
    }
}
judge macro_legal [expr {[llength $overlap] == 0}] \
    [expr {[llength $overlap] ? [join $overlap "; "] : "inside the core, placed, no overlap"}]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
set keep_margin [expr {$macro_halo - 0.01}]
set rows_in_halo 0
set cells_in_halo 0
foreach inst $macro_insts {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - $keep_margin}]
    set y0 [expr {$y0 - $keep_margin}]
    set x1 [expr {$x1 + $keep_margin}]
    set y1 [expr {$y1 + $keep_margin}]
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {min($rx1, $x1) > max($rx0, $x0) && min($ry1, $y1) > max($ry0, $y0)} {
            incr rows_in_halo
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
        if {min($cx1, $x1) > max($cx0, $x0) && min($cy1, $y1) > max($cy0, $y0)} {
            incr cells_in_halo
        }
    }
}
judge macro_halo [expr {$rows_in_halo == 0 && $cells_in_halo == 0}] \
    "$rows_in_halo rows and $cells_in_halo cells within $macro_halo um of a macro"

set gaps_blocked 0
for {set number 1} {$number < 7} {incr number 2} {
    set gap_x0 $bank_x1($number)
    set gap_x1 $bank_x0([expr {$number + 1}])
    foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        if {![$blockage isSoft] && $bx0 <= $gap_x0 + 0.01 && $bx1 >= $gap_x1 - 0.01 && \
                $by0 <= $bank_y0($number) + 0.01 && $by1 >= $bank_y1($number) - 0.01} {
            incr gaps_blocked
            break
        }
    }
}
judge gap_blockages [expr {$gaps_blocked == 3}] "$gaps_blocked of 3 gaps between pairs blocked"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc wanted_side {name} {
    if {[regexp {^(tdc_|clk$|rst_n$)} $name]} { return south }
    if {[regexp {^(cmd_|res_|rd_clk$|rd_rst_n$)} $name]} { return north }
    if {[regexp {^(scan_en$|scan_in)} $name]} { return west }
    if {[regexp {^scan_out} $name]} { return east }
    return none
}

proc tdc_group {name} {
    if {[regexp {^(tdc_valid|tdc_gate)\[(\d+)\]$} $name -> bus bit]} { return $bit }
    if {[regexp {^tdc_zone\[(\d+)\]$} $name -> bit]} { return [expr {$bit / 7}] }
    if {[regexp {^tdc_time\[(\d+)\]$} $name -> bit]} { return [expr {$bit / 12}] }
    return -1
}

set pin_faults {}
set pin_count 0
set die_centre [expr {($die_x0 + $die_x1) / 2.0}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr pin_count
    set pins [$bterm getBPins]
    if {![llength $pins] || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend pin_faults "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2.0}]
    set y [expr {($py0 + $py1) / 2.0}]
    set side [lindex [lsort -real -index 0 [list [list [expr {$y - $die_y0}] south] \
        [list [expr {$die_y1 - $y}] north] [list [expr {$x - $die_x0}] west] \
        [list [expr {$die_x1 - $x}] east]]] 0 1]
    if {$side ne [wanted_side $name]} {
        lappend pin_faults "$name on the $side edge, [wanted_side $name] wanted"
    }
    if {$layer ni $signal_layers} {
        lappend pin_faults "$name on $layer"
    }
    set group [tdc_group $name]
    if {$group >= 0 && ($x < $bank_x1([expr {2 * $group}]) || $x > $bank_x0([expr {2 * $group + 1}]))} {
        lappend pin_faults [format "%s at x %.2f, outside the channel of lane %d" $name $x $group]
    }
    if {$group < 0 && $side eq "south" && abs($x - $die_centre) > 50.0} {
        lappend pin_faults [format "%s at x %.2f, over 50 um from the centre" $name $x]
    }
    if {$side eq "north" && ($x < $list0_x1 || $x > $list1_x0)} {
        lappend pin_faults [format "%s at x %.2f, not between the list memories" $name $x]
    }
}
judge pin_sides [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults: [join [lrange $pin_faults 0 4] {; }]" : "$pin_count ports on their edges"}]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Next scan flop or scan output on a chain net, searched through the buffers,
# inverters and delay cells that repair may have put on it. Other ports are
# passed over, since a flop inside a chain may also drive one.
proc chain_next {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return {}
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master] && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(dfrbp|dlh|dll)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
judge full_scan [expr {[llength $flops] > 0 && [llength $plain_flops] == 0}] \
    "[llength $flops] scan flops, [llength $plain_flops] other flops or latches"

set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set want_clock [expr {$chain == 7 ? "rd_clk" : "clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set faults {}
    set length 0
    set last {}
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        judge chain_$chain 0 "scan_in\[$chain\] missing or open"
        continue
    }
    set step [chain_next [$scan_in getNet]]
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        if {[dict exists $on_chain $inst]} {
            lappend faults "[$inst getName] met twice"
            break
        }
        dict set on_chain $inst $chain
        incr length
        set clock [root_port [[$inst findITerm CLK] getNet]]
        if {$clock ne $want_clock} {
            lappend faults "[$inst getName] on '$clock'"
        }
        set last $inst
        set step [chain_next [[$inst findITerm Q] getNet]]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} {
        lappend faults "does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        lappend faults "ends on the synchronizer stage [$last getName]"
    }
    judge chain_$chain [expr {$length > 0 && [llength $faults] == 0}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "$length flops on $want_clock"}]
}
set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
judge chains_cover [expr {$off_chain == 0}] "$off_chain scan flops on no chain"

# ---------------------------------------------------------------------------
# Spare islands
# ---------------------------------------------------------------------------
# Every island that the spare stage planned stands with its whole mix, every
# logic cell lies within reach of one, and spare flops are clocked and on no
# chain. Spares stay unused up to ECO 2, whose levels may use them.
set island_plan  [file join $build_dir spare_islands.txt]
if {[regexp {_eco\d+$} $level]} {
    set island_plan [file join $root build [regsub {_eco\d+$} $level {}] spare_islands.txt]
}
set spare_reach  160.0
set spare_kinds  {nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 xor2_1 mux2_1 inv_1 sdfrbpq_1 tielo tiehi}
set spare_pattern "^spare_(.+?)_([join $spare_kinds |])_\\w+\$"

set planned {}
if {[file exists $island_plan]} {
    set channel [open $island_plan]
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend planned [lindex $line 0]
        }
    }
    close $channel
}

set island_cells [dict create]
set island_faults {}
set used {}
set logic_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp $spare_pattern $name -> island kind]} {
            lappend island_faults "$name is no spare kind"
            continue
        }
        dict lappend island_cells $island [list $kind $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match tie* $kind]
                    && [llength [[$iterm getNet] getITerms]] > 1} {
                lappend used $name
            }
        }
        continue
    }
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    lassign [centre $inst] x y
    lappend logic_points [list [um $x] [um $y]]
}

set centres {}
set rd_clk_flops 0
dict for {island entries} $island_cells {
    set counts [dict create]
    set xs {}
    set ys {}
    foreach entry $entries {
        lassign $entry kind inst
        dict incr counts $kind
        lassign [centre $inst] x y
        lappend xs [um $x]
        lappend ys [um $y]
        if {$kind eq "sdfrbpq_1"} {
            set clock [root_port [[$inst findITerm CLK] getNet]]
            if {$clock ni {clk rd_clk}} {
                lappend island_faults "[$inst getName] clocked from '$clock'"
            }
            if {$clock eq "rd_clk"} {
                incr rd_clk_flops
            }
            set scan_input [[$inst findITerm SCD] getNet]
            if {$scan_input eq "NULL" || ![string match spare_* [$scan_input getName]]} {
                lappend island_faults "[$inst getName] on a scan chain"
            }
        }
    }
    foreach kind $spare_kinds {
        if {![dict exists $counts $kind]} {
            lappend island_faults "island $island lacks $kind"
        }
    }
    lappend centres [list $island [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set found [lsort [dict keys $island_cells]]
foreach island $planned {
    if {$island ni $found} {
        lappend island_faults "island $island missing"
    }
}
foreach island $found {
    if {$island ni $planned} {
        lappend island_faults "island $island not planned"
    }
}
judge spare_islands [expr {[llength $planned] > 0 && $found eq [lsort $planned] && [llength $island_faults] == 0 && $rd_clk_flops > 0}] \
    [expr {[llength $island_faults] ? [join [lrange $island_faults 0 3] "; "] :
        "[llength $found] islands of [llength $planned] planned, each with the whole mix, $rd_clk_flops spare flop(s) on rd_clk"}]

# reach, straight line from each logic cell to the nearest island's centre
set farthest 0.0
set farthest_at {}
foreach point $logic_points {
    lassign $point x y
    set best 1e9
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
        if {$distance < $best} {
            set best $distance
        }
    }
    if {$best > $farthest} {
        set farthest $best
        set farthest_at $point
    }
}
judge spare_reach [expr {[llength $centres] > 0 && $farthest <= $spare_reach}] \
    [format "largest distance from a logic cell to an island %.1f um at (%.1f, %.1f), limit %.0f um, %d logic cells" \
        $farthest {*}[expr {[llength $farthest_at] ? $farthest_at : {0 0}}] $spare_reach [llength $logic_points]]

set spare_use_allowed [string match *_eco2 $level]
judge spare_use [expr {$spare_use_allowed || [llength $used] == 0}] \
    [expr {[llength $used] ? "[llength $used] spares in use: [join [lrange $used 0 5] {, }]" : "no spare in use"}]

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
judge signal_layers [expr {$signal_layers eq {Metal2 Metal3 Metal4 Metal5}}] \
    "settings route signals on $signal_layers"

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            lappend supply_layers [[$sbox getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
judge supply_layers [expr {"TopMetal2" ni $supply_layers && "TopMetal1" in $supply_layers}] \
    "supply wires on $supply_layers"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
judge supply_pins [expr {$supply_pins eq "TopMetal1"}] "supply pins on $supply_pins"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "check_floorplan: $passed passed, $failed failed"
if {$open_items} {
    puts "check_floorplan: $open_items open, listed in signoff/pending"
}
if {$failed} {
    exit 1
}
