# ---------------------------------------------------------------------------
# spares.tcl  Spare cell islands, after global placement and the scan stitch
# ---------------------------------------------------------------------------
# A later fix in metal alone can use only cells that are already placed. Each
# island holds the gates that such fixes need, a scan flop with reset, and
# its own tie cells, which tie every spare input and which a fix can also
# use for a constant. Design Specification 5.4 derives the mix, the count and
# the places; flow/spare_sites.py chooses the places from the placed logic.
#
# Gates and ties are dont_touch, with their tie nets, so that no repair sizes,
# buffers or removes them. The flops are left free, since a dont_touch flop
# stops the clock tree builder: they are sinks of the tree like any flop of
# their clock, and join no scan chain (their outputs are open). Outputs of
# every spare stay open.

source [file join [file dirname [info script]] settings.tcl]

open_stage 5_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cells of one island, as master and count
set island_mix {
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_and2_1    1
    sg13g2_or2_1     1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_xor2_1    1
    sg13g2_mux2_1    1
    sg13g2_inv_1     1
    sg13g2_sdfrbpq_1 1
}
set flop_master sg13g2_sdfrbpq_1
set tie_low_master  [lindex [split $tie_low /] 0]
set tie_high_master [lindex [split $tie_high /] 0]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Placed logic, banks and clocks, for the island sites
# ---------------------------------------------------------------------------
set table_file   $build_dir/spare_cells.txt
set islands_file $build_dir/spare_islands.txt
set table [open $table_file w]
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set number [macro_number [$inst getName] bank]
        if {$number >= 0} {
            set box [$inst getBBox]
            puts $table [format "bank bank_%d %.2f %.2f %.2f %.2f" $number \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match spare_* [$inst getName]]} {
        error "spares: [$inst getName] exists before this stage"
    }
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
    lassign [centre $inst] x y
    set unit  -
    set clock -
    if {[$inst findITerm CLK] ne "NULL" && [regexp {^sg13g2_s?dfrbp} [$master getName]]} {
        regexp {^(u_[a-z0-9_]+(\.[a-z_]+)?)} [string map {\\ {}} [$inst getName]] -> unit
        set clock [root_port [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            set clock -
        }
    }
    puts $table [format "cell %.2f %.2f %s %s" [um $x] [um $y] $unit $clock]
}
close $table

set python [expr {[info exists env(PYTHON_EXE)] ? $env(PYTHON_EXE) : "python3"}]
puts [exec $python [file join $root flow spare_sites.py] $table_file $islands_file]

set islands {}
set channel [open $islands_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend islands [lrange $line 0 2]
}
close $channel

# ---------------------------------------------------------------------------
# Islands
# ---------------------------------------------------------------------------
# The cells of an island stand in two short rows around its centre; the
# detailed placement of the next stage makes them legal.
proc make_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

set clk_net    [$block findNet clk]
set rd_clk_net [$block findNet rd_clk]
if {$clk_net eq "NULL" || $rd_clk_net eq "NULL"} {
    error "spares: net clk or rd_clk not found"
}
set row_height [um [[$db findMaster $flop_master] getHeight]]

# The kit's Liberty sets a fanout limit of 8, which holds for tie cells too,
# so an island has as many tie cells as its spare inputs need, half of each
# value. The flop's D, SCD and SCE go to tie-low cells, its RESET_B to a
# tie-high cell, and gate inputs fill the tie-low cells, then the tie-high.
set tie_fanout_limit 8

proc make_tie {block master pin name} {
    set inst [odb::dbInst_create $block [$::db findMaster $master] $name]
    set net  [make_net $block ${name}_net]
    [$inst findITerm $pin] connect $net
    return [list $inst $net]
}

set spare_area 0
set spare_count 0
foreach island $islands {
    lassign $island name x y
    set cells {}

    # spare cells first, their inputs sorted into low and high
    set mix $island_mix
    if {$name eq "rd_clk"} {
        lappend mix $flop_master 1
    }
    set low_pins  {}
    set high_pins {}
    set gate_pins {}
    set gates {}
    set flops 0
    foreach {master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: master $master_name not found"
        }
        set kind [regsub {^sg13g2_} $master_name {}]
        for {set n 0} {$n < $count} {incr n} {
            if {$master_name eq $flop_master} {
                set clock [expr {$name eq "rd_clk" && $flops == 1 ? "rd_clk" : "clk"}]
                set inst [odb::dbInst_create $block $master spare_${name}_${kind}_${clock}]
                [$inst findITerm CLK] connect [expr {$clock eq "rd_clk" ? $rd_clk_net : $clk_net}]
                lappend low_pins  [$inst findITerm D] [$inst findITerm SCD] [$inst findITerm SCE]
                lappend high_pins [$inst findITerm RESET_B]
                incr flops
            } else {
                set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$n]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend gate_pins $iterm
                    }
                }
                lappend gates $inst
            }
            lappend cells $inst
        }
    }
    set inputs [expr {[llength $low_pins] + [llength $high_pins] + [llength $gate_pins]}]
    set ties   [expr {($inputs + $tie_fanout_limit - 1) / $tie_fanout_limit}]
    set highs  [expr {max(1, $ties / 2)}]
    set lows   [expr {max(1, $ties - $highs)}]
    set room   [expr {$lows * $tie_fanout_limit - [llength $low_pins]}]
    lappend low_pins {*}[lrange $gate_pins 0 [expr {$room - 1}]]
    lappend high_pins {*}[lrange $gate_pins $room end]

    set tie_cells {}
    set held {}
    foreach {value master pin count pins} [list \
            lo $tie_low_master  [lindex [split $tie_low /] 1]  $lows  $low_pins \
            hi $tie_high_master [lindex [split $tie_high /] 1] $highs $high_pins] {
        for {set n 0} {$n < $count} {incr n} {
            lassign [make_tie $block $master $pin spare_${name}_tie${value}_$n] tie net
            foreach iterm [lrange $pins [expr {$n * $tie_fanout_limit}] [expr {($n + 1) * $tie_fanout_limit - 1}]] {
                $iterm connect $net
            }
            if {[llength [$net getITerms]] > $tie_fanout_limit + 1} {
                error "spares: $net of island $name has more than $tie_fanout_limit loads"
            }
            lappend tie_cells $tie
            lappend held $tie $net
        }
    }
    foreach object [concat $held $gates] {
        $object setDoNotTouch 1
    }
    set cells [concat $tie_cells $cells]

    # two rows, centred on the site
    set width 0
    foreach inst $cells {
        set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    }
    set half [expr {$width / 2.0}]
    set cx [expr {$x - $half / 2.0}]
    set cy $y
    set used 0
    foreach inst $cells {
        set w [um [[$inst getMaster] getWidth]]
        if {$used > 0 && $used + $w > $half + 1.0 && $cy == $y} {
            set cx [expr {$x - $half / 2.0}]
            set cy [expr {$y - $row_height}]
        }
        place_at $inst $cx $cy
        set cx [expr {$cx + $w}]
        set used [expr {$used + $w}]
        set spare_area [expr {$spare_area + $w * [um [[$inst getMaster] getHeight]]}]
        incr spare_count
    }
}

set logic_um2 [expr {$logic_area / double($dbu) / $dbu}]
set report [open $build_dir/spares.rpt w]
puts $report [format "spares: %d islands, %d cells, %.1f um2, %.2f%% of the %.1f um2 of logic cells" \
    [llength $islands] $spare_count $spare_area [expr {100.0 * $spare_area / $logic_um2}] $logic_um2]
foreach island $islands {
    puts $report "spares: island [join $island { }]"
}
close $report
puts [exec cat $build_dir/spares.rpt]

save_stage 5_spares
