# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage 4_gpl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clk_chains   {0 1 2 3 4 5 6}
set rd_clk_chain 7

# Flops whose D input reaches, within a few gates, a flop of another clock.
# Those are the first stages of synchronizers and FIFO read registers.
proc reads_other_clock {inst domain_of} {
    upvar $domain_of domains
    set own   $domains($inst)
    set front [list [[$inst findITerm D] getNet]]
    set seen  [dict create]
    for {set level 0} {$level < 4 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[info exists domains($source)]} {
                if {$domains($source) ne $own} {
                    return 1
                }
                continue
            }
            if {[[$source getMaster] isBlock]} continue
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return 0
}

# ---------------------------------------------------------------------------
# Scan flops and their clocks
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan_stitch: no scan flop found"
}

foreach inst $flops {
    set clock [root_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk rd_clk}} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not clk or rd_clk"
    }
    set domain($inst) $clock
}

# Chain ends
# A chain must not end on a synchronizer stage or a reset synchronizer, since
# its output would gain the scan output port as a second load. It must also
# not end on a flop that already drives a port.
foreach inst $flops {
    set output_net [[$inst findITerm Q] getNet]
    set reset_port [root_port [[$inst findITerm RESET_B] getNet]]
    set end_ok($inst) [expr {
        $reset_port eq "" &&
        ($output_net eq "NULL" || [llength [$output_net getBTerms]] == 0) &&
        ![reads_other_clock $inst domain]
    }]
}
set inner_only [lmap inst $flops {
    if {$end_ok($inst)} continue
    set inst
}]
puts "scan_stitch: [llength $inner_only] flops may not end a chain"

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# A serpentine through vertical columns from west to east, so that each chain
# starts at the west scan inputs and ends at the east scan outputs. The column
# width follows the density of the chain's flops.
proc serpentine {insts dbu} {
    set points {}
    foreach inst $insts {
        lappend points [list $inst {*}[centre $inst]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_low  [tcl::mathfunc::min {*}$xs]
    set width  [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, $dbu)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
    set column [expr {max(20.0 * $dbu, sqrt(2.0 * $width * $height / [llength $points]))}]

    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set index [expr {int(($x - $x_low) / $column)}]
        set along [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $along $x $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    return [lmap entry $ordered {lindex $entry 3}]
}

# Moves the last flop that may end a chain to its end.
proc settle_end {chain ends_ok} {
    upvar $ends_ok end_ok
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {$end_ok($inst)} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    error "scan_stitch: no flop of the chain may end it"
}

proc port_height {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clk chains
# The clk flops are cut by height into bands of equal count, and the bands go
# to the chains in the order of their scan input pins from south to north.
set clk_flops    [lsort -integer -index 1 [lmap inst $flops {
    if {$domain($inst) ne "clk"} continue
    list $inst [lindex [centre $inst] 1]
}]]
set clk_flops    [lmap entry $clk_flops {lindex $entry 0}]
set band_count   [llength $clk_chains]
set by_height    [lsort -integer -index 1 [lmap index $clk_chains {list $index [port_height $block "scan_in\[$index\]"]}]]
set clk_total    [llength $clk_flops]
if {$clk_total < $band_count} {
    error "scan_stitch: $clk_total clk flops for $band_count chains"
}
for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {$band * $clk_total / $band_count}]
    set last  [expr {($band + 1) * $clk_total / $band_count - 1}]
    set index [lindex $by_height $band 0]
    set chains($index) [settle_end [serpentine [lrange $clk_flops $first $last] $dbu] end_ok]
    set chain_clock($index) clk
}

# rd_clk chain
set rd_clk_flops [lmap inst $flops {
    if {$domain($inst) ne "rd_clk"} continue
    set inst
}]
if {![llength $rd_clk_flops]} {
    error "scan_stitch: no rd_clk flop found"
}
set chains($rd_clk_chain) [settle_end [serpentine $rd_clk_flops $dbu] end_ok]
set chain_clock($rd_clk_chain) rd_clk

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Logic that only fed the tied-off scan output, a port buffer and its tie
# cell, goes once the port is moved to the chain.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads]} return
        set driver [driver_of $net]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} [[$inst getMaster] getName]]} return
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {block inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    return [$output getNet]
}

foreach index [lsort -integer [array names chains]] {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chains($index) {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $block $inst]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }
}

# ---------------------------------------------------------------------------
# Checks and chain list
# ---------------------------------------------------------------------------
# Each chain is walked again from its scan input through the netlist.
set total 0
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Position 0 follows scan_in, and the last position drives scan_out."
puts $chain_file [format "%-7s %-9s %-7s %s" "# chain" position clock instance]
foreach index [lsort -integer [array names chains]] {
    set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
    set walked {}
    set length 0.0
    set last   {}
    while {[llength $walked] <= [llength $flops]} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} break
        if {$domain($next) ne $chain_clock($index)} {
            error "scan_stitch: chain $index mixes clocks at [$next getName]"
        }
        set place [centre $next]
        if {[llength $last]} {
            set length [expr {$length + abs([lindex $place 0] - [lindex $last 0]) + abs([lindex $place 1] - [lindex $last 1])}]
        }
        set last $place
        lappend walked $next
        set net [[$next findITerm Q] getNet]
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$index\]"] < 0} {
        error "scan_stitch: chain $index does not reach scan_out\[$index\]"
    }
    if {$walked ne $chains($index)} {
        error "scan_stitch: chain $index holds [llength $walked] flops, [llength $chains($index)] planned"
    }
    if {!$end_ok([lindex $walked end])} {
        error "scan_stitch: chain $index ends on [[lindex $walked end] getName]"
    }

    set position 0
    foreach inst $walked {
        puts $chain_file [format "%-7d %-9d %-7s %s" $index $position $chain_clock($index) [string map {\\ {}} [$inst getName]]]
        incr position
    }
    puts [format "scan_stitch: chain %d  %-6s %6d flops  %8.0f um" $index $chain_clock($index) [llength $walked] [expr {$length / $dbu}]]
    incr total [llength $walked]
}
close $chain_file

if {$total != [llength $flops]} {
    error "scan_stitch: [llength $flops] scan flops, $total in chains"
}

save_stage 5_stitch
