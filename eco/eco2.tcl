# ---------------------------------------------------------------------------
# eco2.tcl  ECO 2, metal only, on an ECO 1 routed layout
# ---------------------------------------------------------------------------
# ID bit 8 becomes 1 for a read of ID. The reply register loads
# D8 = INV(n8), and bit 30, which ID already sets, loads through a gate that
# takes nsel = NAND(load, address is ID) or its inverse: an OAI21 in the base
# revision, an A21O in the final. The new bit 8 is D8 | (load & address is
# ID) = NAND2(n8, nsel), so a spare NAND2 takes the inverter's place, whose
# output is left open.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

regsub {_eco2$} $level {_eco1} start_level
set start_dir   $root/build/$start_level
set step        $env(ECO2_STEP)
set edit_def    $build_dir/10_eco_edit.def
set routed_def  $build_dir/10_eco_route.def
set touched_file $build_dir/10_eco_touched.txt
set eco_layers  {Metal2 Metal3}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc read_list {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

proc dont_touch_count {block} {
    set count 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        incr count [$object isDoNotTouch]
    }
    return $count
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::lef_files {
        read_lef $lef
    }
}

# ===========================================================================
# Edit
# ===========================================================================
if {$step eq "edit"} {
    read_db $start_dir/final.odb
    set block [ord::get_db_block]

    # Reply register bits, by their names without escapes
    set reply [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_command\.reply_value\[(\d+)\]\$} [string map {\\ {}} [$inst getName]] -> bit]} {
            dict set reply $bit $inst
        }
    }
    foreach bit {8 30} {
        if {![dict exists $reply $bit]} {
            error "eco2: reply register bit $bit not found"
        }
    }
    set flop8  [dict get $reply 8]
    set flop30 [dict get $reply 30]

    # Nets of the mapping
    set d8_net    [[$flop8 findITerm D] getNet]
    set d8_driver [driver_of $d8_net]
    set inverter  [$d8_driver getInst]
    if {![regexp {^sg13g2_inv_\d+$} [[$inverter getMaster] getName]]} {
        error "eco2: bit 8 is loaded by [[$inverter getMaster] getName], not an inverter"
    }
    set n8_net [[$inverter findITerm A] getNet]

    # Bit 30 is 1 in ID, so its load term is load & (address is ID), and nsel
    # is the NAND of the two. Synthesis gives nsel to bit 30 as B1 of an
    # OAI21, or as the input of a NAND2 whose other input is the NAND of the
    # hold term and bit 30's own output, or gives its inverse as B1 of an A21O
    # whose A inputs are bit 30's output and the hold term.
    set d30_driver    [[driver_of [[$flop30 findITerm D] getNet]] getInst]
    set d30_master    [[$d30_driver getMaster] getName]
    set q30_net       [[$flop30 findITerm Q] getNet]
    set nsel_net      NULL
    set nsel_polarity 0
    if {[regexp {^sg13g2_o21ai_\d+$} $d30_master]} {
        set nsel_net [[$d30_driver findITerm B1] getNet]
    } elseif {[regexp {^sg13g2_a21o_\d+$} $d30_master] &&
              $q30_net in [list [[$d30_driver findITerm A1] getNet] [[$d30_driver findITerm A2] getNet]]} {
        set nsel_net      [[$d30_driver findITerm B1] getNet]
        set nsel_polarity 1
    } elseif {[regexp {^sg13g2_nand2_\d+$} $d30_master]} {
        foreach {pin other} {A B B A} {
            set hold_driver [driver_of [[$d30_driver findITerm $other] getNet]]
            if {$hold_driver eq "NULL"} continue
            set hold_gate [$hold_driver getInst]
            if {[regexp {^sg13g2_nand2_\d+$} [[$hold_gate getMaster] getName]] &&
                    $q30_net in [list [[$hold_gate findITerm A] getNet] [[$hold_gate findITerm B] getNet]]} {
                set nsel_net [[$d30_driver findITerm $pin] getNet]
            }
        }
    }
    if {$nsel_net eq "NULL"} {
        error "eco2: bit 30 is loaded by $d30_master, not an OAI21, A21O or NAND2 beside its hold term"
    }
    puts "eco2: bit 8 loads [$d8_net getName] from [$inverter getName] ([[$inverter getMaster] getName]) of [$n8_net getName]"
    puts "eco2: bit 30 loads through [$d30_driver getName] ($d30_master), select [expr {$nsel_polarity ? "~" : ""}][$nsel_net getName]"

    # Copies of nsel
    # Bit 30 may stand far from bit 8 (the final revision splits the reply
    # register across the bank row), so every net with nsel's function or
    # its inverse is a candidate: back through buffers and inverters to the
    # gate that makes it, and forward from there through the same. Polarity
    # 0 is nsel, 1 is its inverse, load & (address is ID).
    proc buffer_kind {inst} {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_\d+$} $master]} {
            return {A X 0}
        }
        if {[regexp {^sg13g2_inv_\d+$} $master]} {
            return {A Y 1}
        }
        return {}
    }

    set root $nsel_net
    set root_polarity $nsel_polarity
    while {[set driver [driver_of $root]] ne "NULL" && [set kind [buffer_kind [$driver getInst]]] ne ""} {
        set root [[[$driver getInst] findITerm [lindex $kind 0]] getNet]
        set root_polarity [expr {$root_polarity ^ [lindex $kind 2]}]
    }
    set copies [list [list $root $root_polarity]]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [buffer_kind [$iterm getInst]]
            if {$kind eq ""} continue
            set next [[[$iterm getInst] findITerm [lindex $kind 1]] getNet]
            if {$next ne "NULL" && [lsearch -index 0 $copies $next] < 0} {
                lappend copies [list $next [expr {$polarity ^ [lindex $kind 2]}]]
            }
        }
    }
    puts "eco2: nsel made by [[[driver_of $root] getInst] getName], copies: [join [lmap copy $copies {
        format %s%s [expr {[lindex $copy 1] ? "~" : ""}] [[lindex $copy 0] getName]}] {, }]"

    # Spares and copy
    # A spare NAND2 takes n8 and a copy of nsel and drives bit 8 in place of
    # the inverter, whose output is left open, so that the data path keeps
    # its depth. A copy of the inverse reaches the NAND2 through a spare
    # inverter of the same island. Every net that the spares join is routed
    # again, so the choice with the least wire is taken: the half perimeters
    # of those nets, with the spares' pins among theirs. A copy that crosses
    # the bank row costs its whole length, and its wires on the upper layers.
    proc half_perimeter {points} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }

    proc pin_points {net {except NULL}} {
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $except} {
                lappend points [centre [$iterm getInst]]
            }
        }
        return $points
    }

    proc free_spare {block island kind} {
        set inst [$block findInst spare_${island}_${kind}_1_0]
        if {$inst eq "NULL"} {
            return NULL
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return NULL
            }
        }
        return $inst
    }

    set n8_points    [pin_points $n8_net]
    set d8_points    [pin_points $d8_net]
    set d8_no_driver [pin_points $d8_net $inverter]
    set before [expr {[half_perimeter $n8_points] + [half_perimeter $d8_points]}]
    set choice {}
    set best 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.*)_nand2_1_0$} [$inst getName] -> island]} continue
        set nand [free_spare $block $island nand2]
        if {$nand eq "NULL"} continue
        set here [list [centre $nand]]
        set joined [expr {[half_perimeter [concat $n8_points $here]] +
                          [half_perimeter [concat $d8_no_driver $here]]}]
        foreach copy $copies {
            lassign $copy net polarity
            set tap_points [pin_points $net]
            set inverse NULL
            if {$polarity} {
                set inverse [free_spare $block $island inv]
                if {$inverse eq "NULL"} continue
                set joined_inverse [expr {$joined + [half_perimeter [concat $here [list [centre $inverse]]]]}]
                set reach [list [centre $inverse]]
            } else {
                set joined_inverse $joined
                set reach $here
            }
            set length [expr {$joined_inverse + [half_perimeter [concat $tap_points $reach]]}]
            if {$choice eq "" || $length < $best} {
                set choice [list $nand $inverse $net]
                set best $length
            }
        }
    }
    if {$choice eq ""} {
        error "eco2: no island with a free NAND2 (and inverter) for a copy of nsel"
    }
    lassign $choice nand inverse tap
    puts [format "eco2: spare %s%s on %s%s, %.1f um from the register, new half perimeters %.1f um, %.1f um before" \
        [$nand getName] [expr {$inverse eq "NULL" ? "" : " and [$inverse getName]"}] \
        [expr {$inverse eq "NULL" ? "" : "~"}] [$tap getName] [um [distance $nand $flop8]] [um $best] [um $before]]

    # Reconnection
    # Spares and their tie nets are dont_touch, which refuses any change of
    # their pins, so the flag is lifted for the edit and set again after it.
    set spares [lsearch -all -inline -not [list $nand $inverse] NULL]
    set tie_nets {}
    foreach spare $spares {
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
    set tie_nets [lsort -unique $tie_nets]
    foreach object [concat $spares $tie_nets] {
        $object setDoNotTouch 0
    }
    foreach iterm [concat [$nand getITerms] [expr {$inverse eq "NULL" ? {} : [$inverse getITerms]}]] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    [$nand findITerm A] connect $n8_net
    [$inverter findITerm Y] disconnect
    [$nand findITerm Y] connect $d8_net
    set touched [list $n8_net $d8_net]
    if {$inverse eq "NULL"} {
        set tap_pin [$nand findITerm B]
    } else {
        set select [odb::dbNet_create $block eco2_id_select]
        [$inverse findITerm Y] connect $select
        [$nand findITerm B] connect $select
        lappend touched $select
        set tap_pin [$inverse findITerm A]
    }
    $tap_pin connect $tap
    foreach object [concat $spares $tie_nets] {
        $object setDoNotTouch 1
    }

    # Touched nets lose their wires
    set touched [lsort -unique [concat $touched [list $tap] $tie_nets]]
    set channel [open $touched_file w]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $channel [$net getName]
    }
    close $channel

    set channel [open $build_dir/10_eco_held.txt w]
    puts $channel [dont_touch_count $block]
    close $channel

    set channel [open $build_dir/10_eco_edit.txt w]
    foreach spare $spares {
        puts $channel "spare\t[$spare getName]\t[[$spare getMaster] getName]"
    }
    puts $channel "pin\t[$inverter getName]\tY"
    close $channel
    write_def $edit_def

# ===========================================================================
# Route
# ===========================================================================
} elseif {$step eq "route"} {
    read_views
    read_def $edit_def
    set block [ord::get_db_block]
    set touched [read_list $touched_file]

    # Held nets
    # Every other net becomes special, with its wires and vias as special
    # shapes, which the router treats as fixed. Dropping the nets far from
    # the change left the router blind to wires that its detours crossed.
    set itr   [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $touched} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes {}
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco2: net [$net getName] has a via that is not the technology's"
                }
                lappend shapes [list $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        odb::dbWire_destroy $wire
        set swire [odb::dbSWire_create $net ROUTED]
        foreach entry $shapes {
            odb::dbSBox_create $swire {*}$entry NONE
        }
        $net setSpecial
        lappend held_nets $net
    }
    set held [llength $held_nets]
    puts "eco2: [llength $touched] nets to route, $held nets held as special wires"

    # Route on the lower layers only
    source $platform/setRC.tcl
    set_routing_layers -signal [lindex $eco_layers 0]-[lindex $eco_layers end]
    global_route -verbose
    set_thread_count [expr {2 * $threads}]
    detailed_route -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers end] \
        -output_drc $build_dir/10_eco_route_drc.rpt -verbose 1
    set_thread_count $threads

    # Only the touched nets' statements are taken from this DEF, and the
    # held nets' patches would not pass its writer as special wires.
    foreach net $held_nets {
        odb::dbNet_destroy $net
    }
    write_def $routed_def

# ===========================================================================
# Result
# ===========================================================================
} elseif {$step eq "result"} {
    set touched [read_list $touched_file]

    # New wires into the edited DEF
    # Each touched net's statement in the edited DEF is replaced by the
    # scratch route's, which holds the same pins and the new wires.
    proc net_statements {path names} {
        set channel [open $path]
        set text [read $channel]
        close $channel
        set found [dict create]
        foreach name $names {
            set pattern "\n    - [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $name] \[^;\]*;"
            if {![regexp -indices $pattern $text span]} {
                error "eco2: net $name not found in $path"
            }
            dict set found $name $span
        }
        return [list $text $found]
    }
    lassign [net_statements $routed_def $touched] routed_text routed_spans
    lassign [net_statements $edit_def $touched] edit_text edit_spans

    set pieces {}
    dict for {name span} $edit_spans {
        lappend pieces [list {*}$span $name]
    }
    set spliced ""
    set at 0
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece first last name
        lassign [dict get $routed_spans $name] from to
        set statement [string range $routed_text $from $to]
        if {![string match "*ROUTED*" $statement]} {
            error "eco2: net $name left unrouted"
        }
        append spliced [string range $edit_text $at [expr {$first - 1}]] $statement
        set at [expr {$last + 1}]
    }
    append spliced [string range $edit_text $at end]
    set spliced_def $build_dir/10_eco_spliced.def
    set channel [open $spliced_def w]
    puts -nonewline $channel $spliced
    close $channel

    read_views
    read_def $spliced_def
    set block [ord::get_db_block]
    foreach name $touched {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "eco2: net $name has no wire after the splice"
        }
    }

    # A DEF keeps no dont_touch flag, so the spares and their tie nets get
    # theirs again, for a later change on this database.
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_net [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set held [dont_touch_count $block]
    set start_held [lindex [read_list $build_dir/10_eco_held.txt] 0]
    if {$held != $start_held} {
        error "eco2: $held objects dont_touch again, $start_held in ECO 1's database"
    }
    puts "eco2: $held spare cells and tie nets dont_touch, as in ECO 1's database"
    save_stage 10_eco

    # Pins, their order and the chains are ECO 1's. The copies take the
    # stage's time, since make judges the stage by its outputs' dates.
    foreach name {pin_order.csv scan_chains.txt} {
        file copy -force $start_dir/$name $build_dir/$name
        file mtime $build_dir/$name [clock seconds]
    }

    # Patch list
    set patch [open $build_dir/eco_patch.txt w]
    puts $patch "# ECO 2 patch of $start_level, metal only, written by eco/eco2.tcl"
    foreach line [read_list $build_dir/10_eco_edit.txt] {
        puts $patch $line
    }
    foreach name $touched {
        puts $patch "net\t$name"
    }
    close $patch

    # Timing, extracted
    time_stage 1
    write_corner_parasitics 10_eco
    read_corner_parasitics 10_eco

    report_scenes "eco2: extracted,"

    # Paths through the patch, and the worst into the reply register
    set spare_name [lindex [split [lindex [read_list $build_dir/10_eco_edit.txt] 0] \t] 1]
    set spare_output [get_pins -of_objects [get_cells $spare_name] -filter "direction == output"]
    report_checks -path_delay max -through $spare_output -format full_clock_expanded \
        > $build_dir/10_eco_patch_setup.rpt
    report_checks -path_delay min -through $spare_output -format full_clock_expanded \
        > $build_dir/10_eco_patch_hold.rpt
    report_checks -path_delay max -to [get_cells u_command.reply_value*] -group_path_count 5 \
        -sort_by_slack > $build_dir/10_eco_reply_setup.rpt
    foreach {kind report} {setup 10_eco_patch_setup.rpt hold 10_eco_patch_hold.rpt reply 10_eco_reply_setup.rpt} {
        set channel [open $build_dir/$report]
        set slacks [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+slack} [read $channel]]
        close $channel
        puts "eco2: $kind through the patch, slack [lindex $slacks 1]"
    }
} else {
    error "eco2: ECO2_STEP must be edit, route or result, not '$step'"
}
