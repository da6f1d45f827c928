# ---------------------------------------------------------------------------
# eco1.tcl  ECO 1 on a released routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# The ECO level hpu_base_eco1 starts from hpu_base, hpu_final_eco1 from hpu_final.
regsub {_eco1$} $level {} start_level
set start_dir    $root/build/$start_level
set prefix       eco1_
set diode_cell   sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set max_fanout   8

# Setup read 0.5 ns worse after extraction than on global routes in the
# first trial, so the patch is repaired with that much in hand. The hold
# margin is the main flow's at global route.
set setup_margin 0.5
set hold_margin  0.10

# ---------------------------------------------------------------------------
# Released layout
# ---------------------------------------------------------------------------
# Both modes at the slow and fast corners, with the tree's clocks propagated
read_db $start_dir/final.odb
time_stage 1
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every cell and net as released, to list what the ECO changes
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [net_shape $net]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Patched netlist
# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, read as text: one instance a statement, with
# named pins. Escaped names lose their backslash and keep their brackets
# escaped, as the database stores them.
proc db_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range [string trim $name] 1 end]]
    }
    return $name
}

set channel [open $netlist]
set text [read $channel]
close $channel

set masters [dict create]
set pins    [dict create]
foreach {statement master name body} [regexp -all -inline {\n  (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) +\(([^;]*)\);} $text] {
    set name [db_name $name]
    dict set masters $name $master
    set list {}
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        lappend list $pin [db_name [string trim $net]]
    }
    dict set pins $name $list
}
unset text

set output_pins [dict create]
foreach master [lsort -unique [dict values $masters]] {
    set view [$db findMaster $master]
    if {$view eq "NULL"} {
        error "eco1: no LEF view of $master"
    }
    dict set output_pins $master {}
    foreach mterm [$view getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict lappend output_pins $master [$mterm getName]
        }
    }
}

set driver [dict create]
set loads  [dict create]
dict for {name list} $pins {
    set outputs [dict get $output_pins [dict get $masters $name]]
    foreach {pin net} $list {
        if {$pin in $outputs} {
            dict set driver $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
}

# Registers, clock gates and memories bound the cones.
proc is_sequential {master} {
    return [regexp {^(sg13g2_s?dfrbpq?_\d+|sg13g2_s?lgcp_\d+|RM_IHPSG13_\w+)$} $master]
}
proc is_tie {master} {
    return [regexp {^sg13g2_tie(hi|lo)$} $master]
}

# ---------------------------------------------------------------------------
# Changed registers and their cones
# ---------------------------------------------------------------------------
# Only the new registers are new state. A register whose next state changed
# must therefore read one of them, so the changed registers are the ends of
# the new registers' fan-out cones. The rest keep their released logic.
set new_registers {}
dict for {name master} $masters {
    if {[regexp {^sg13g2_dfrbpq?_\d+$} $master] && [$block findInst $name] eq "NULL"} {
        lappend new_registers $name
    }
}
if {![llength $new_registers]} {
    error "eco1: the patched netlist has no new register"
}

set frontier {}
foreach name $new_registers {
    lappend frontier [dict get [dict get $pins $name] Q]
}
set visited   [dict create]
set endpoints [dict create]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $visited $net] || ![dict exists $loads $net]} continue
    dict set visited $net 1
    foreach load [dict get $loads $net] {
        lassign $load name pin
        if {[is_sequential [dict get $masters $name]]} {
            dict set endpoints $load 1
            continue
        }
        foreach {output next} [dict get $pins $name] {
            if {$output in [dict get $output_pins [dict get $masters $name]]} {
                lappend frontier $next
            }
        }
    }
}

# Fan-in cones of the changed register pins, up to registers, memories,
# ports and ties
set cone [dict create]
set frontier {}
dict for {endpoint flag} $endpoints {
    lassign $endpoint name pin
    lappend frontier [dict get [dict get $pins $name] $pin]
}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {![dict exists $driver $net]} continue
    set name [lindex [dict get $driver $net] 0]
    set master [dict get $masters $name]
    if {[is_sequential $master] || [is_tie $master] || [dict exists $cone $name]} continue
    dict set cone $name 1
    foreach {pin next} [dict get $pins $name] {
        if {$pin ni [dict get $output_pins $master]} {
            lappend frontier $next
        }
    }
}
puts "eco1: [llength $new_registers] new registers, [dict size $endpoints] register inputs changed,\
    [dict size $cone] cells in their cones"

# ---------------------------------------------------------------------------
# Patch cells
# ---------------------------------------------------------------------------
# Cone cells take the prefix. New registers keep their names, and their
# outputs the names of the registers, so that they pair with the RTL.
proc scan_twin {master} {
    return [$::db findMaster [regsub {^sg13g2_} $master sg13g2_s]]
}

set patch_inst [dict create]
foreach name [dict keys $cone] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $name]] $prefix[string trim $name _]]
    dict set patch_inst $name $inst
}
foreach name $new_registers {
    dict set patch_inst $name [odb::dbInst_create $block [scan_twin [dict get $masters $name]] $name]
}

# Nets: those that a patch cell drives are new, the rest are found in the
# layout by name, where a register output, port or memory pin drives them.
set patch_net [dict create]
proc layout_net {net} {
    global block patch_net patch_inst driver prefix
    if {[dict exists $patch_net $net]} {
        return [dict get $patch_net $net]
    }
    set source [expr {[dict exists $driver $net] ? [lindex [dict get $driver $net] 0] : ""}]
    if {$source ne "" && [dict exists $patch_inst $source]} {
        set name [expr {[string match $prefix* [[dict get $patch_inst $source] getName]] ? "${prefix}net[string trim $net _]" : $net}]
        set found [odb::dbNet_create $block $name]
    } else {
        set found [$block findNet $net]
        if {$found eq "NULL"} {
            error "eco1: the layout has no net $net"
        }
    }
    dict set patch_net $net $found
    return $found
}

# Tied inputs are listed and get tie cells of their own once placed.
set tied_pins {}
dict for {name inst} $patch_inst {
    foreach {pin net} [dict get $pins $name] {
        if {$pin eq "CLK"} continue
        set source [expr {[dict exists $driver $net] ? [lindex [dict get $driver $net] 0] : ""}]
        if {$source ne "" && [is_tie [dict get $masters $source]]} {
            lappend tied_pins [list [$inst findITerm $pin] [dict get $masters $source]]
            continue
        }
        [$inst findITerm $pin] connect [layout_net $net]
    }
}

# Changed register inputs move to the patched logic, and what drove them
# before is swept once nothing else reads it.
set swept_candidates {}
dict for {endpoint flag} $endpoints {
    lassign $endpoint name pin
    if {[dict exists $patch_inst $name]} continue
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [layout_net [dict get [dict get $pins $name] $pin]]
    if {$old ne "NULL"} {
        lappend swept_candidates [$old getName]
    }
}

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------
# A cell whose outputs reach no input but antenna diodes is removed with its
# diodes and nets, and so on back through its inputs. Registers, clock tree
# cells, memories and ports stay.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
            incr count
        }
    }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set removed {}
while {[llength $swept_candidates]} {
    set net [$block findNet [lindex $swept_candidates end]]
    set swept_candidates [lrange $swept_candidates 0 end-1]
    if {$net eq "NULL" || [net_loads $net]} continue
    set driving [net_driver $net]
    if {$driving eq "NULL"} continue
    set source [$driving getInst]
    set master [[$source getMaster] getName]
    if {[is_sequential $master] || [string match clkbuf* [$source getName]]} continue
    if {[$source isDoNotTouch] || [string match spare_* [$source getName]]} continue
    set busy 0
    set inputs {}
    foreach iterm [$source getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [net_loads $other]} {
            set busy 1
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [$other getName]
        }
    }
    if {$busy} continue
    foreach iterm [$source getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$other getITerms] {
            set inst [$load getInst]
            if {[[$inst getMaster] getName] eq $diode_cell} {
                lappend removed [list [$inst getName] $diode_cell]
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $other
    }
    lappend removed [list [$source getName] $master]
    odb::dbInst_destroy $source
    lappend swept_candidates {*}$inputs
}
puts "eco1: [llength $removed] cells removed as dead logic"

# ---------------------------------------------------------------------------
# First places
# ---------------------------------------------------------------------------
# Each patch cell starts at the mean of the cells that it connects to,
# repeated so that cells between patch cells settle between their ends.
# Nets of more than 20 pins pull no cell.
set patch_cells [dict values $patch_inst]
set position [dict create]
foreach inst $patch_cells {
    dict set position $inst {}
}
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $patch_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position $neighbour]} {
                    set place [dict get $position $neighbour]
                    if {![llength $place]} continue
                } else {
                    set place [$neighbour getLocation]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count} {
            dict set position $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $patch_cells {
    set place [dict get $position $inst]
    if {![llength $place]} {
        error "eco1: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
        set sum_y [expr {$sum_y + [lindex [$inst getLocation] 1]}]
    }
    return [list [expr {int($sum_x / [llength $insts])}] [expr {int($sum_y / [llength $insts])}]]
}

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------
# Up to max_fanout tied pins of one value share a tie cell, as elsewhere in
# the layout.
set tie_count 0
foreach kind {sg13g2_tiehi sg13g2_tielo} {
    set group {}
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[[lindex $a 0] getInst] getLocation] 0] - [lindex [[[lindex $b 0] getInst] getLocation] 0]}
    }}} [lsearch -all -inline -index 1 $tied_pins $kind]]
    foreach tied [concat $sorted END] {
        if {$tied ne "END"} {
            lappend group [lindex $tied 0]
        }
        if {[llength $group] == $max_fanout || ($tied eq "END" && [llength $group])} {
            set tie [odb::dbInst_create $block [$db findMaster $kind] ${prefix}tie_$tie_count]
            set net [odb::dbNet_create $block ${prefix}tie_net_$tie_count]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach iterm $group {
                $iterm connect $net
            }
            $tie setLocation {*}[centre_of [lmap iterm $group {$iterm getInst}]]
            $tie setPlacementStatus PLACED
            lappend patch_cells $tie
            set group {}
            incr tie_count
        }
    }
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# The new registers run on clk without a gate. Each joins the nearest leaf
# of the ungated clk tree that has room under the fanout limit. Where no leaf
# within 60 um has room, a new leaf buffer like its neighbours' is driven
# from the nearest branch of the tree that has room.
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [net_driver $net]
        if {$source eq "NULL"} {
            return none
        }
        set inst [$source getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return gated
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return none
        }
        set net $input
    }
    return none
}

set leaves   {}
set branches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set source [net_driver $net]
    if {$source eq "NULL" || ![string match clkbuf* [[$source getInst] getName]]} continue
    if {[clock_root $net] ne "clk"} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    set entry [list $net $sinks [[$source getInst] getLocation] [[$source getInst] getMaster]]
    if {$registers} {
        lappend leaves $entry
    } else {
        lappend branches $entry
    }
}
puts "eco1: [llength $leaves] ungated clk leaves, [llength $branches] branches"

proc nearest {entries place reach} {
    set best -1
    set best_distance $reach
    set index 0
    foreach entry $entries {
        lassign $entry net sinks location
        if {$sinks < $::max_fanout} {
            set length [distance $location $place]
            if {$length < $best_distance} {
                set best $index
                set best_distance $length
            }
        }
        incr index
    }
    return $best
}

set leaf_count 0
set new_flops [lmap name $new_registers {dict get $patch_inst $name}]
foreach flop $new_flops {
    set place [$flop getLocation]
    set index [nearest $leaves $place [expr {60 * $dbu}]]
    if {$index < 0} {
        set branch [nearest $branches $place [expr {100000 * $dbu}]]
        if {$branch < 0} {
            error "eco1: no branch of the clk tree has room for a new leaf"
        }
        lassign [lindex $branches $branch] parent sinks location master
        set buffer [odb::dbInst_create $block $master ${prefix}clkbuf_leaf_$leaf_count]
        set net [odb::dbNet_create $block ${prefix}clknet_leaf_$leaf_count]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $parent
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        lappend patch_cells $buffer
        lset branches $branch 1 [expr {$sinks + 1}]
        lappend leaves [list $net 0 $place $master]
        set index [expr {[llength $leaves] - 1}]
        incr leaf_count
    }
    lassign [lindex $leaves $index] net sinks
    [$flop findITerm CLK] connect $net
    lset leaves $index 1 [expr {$sinks + 1}]
    puts "eco1: [$flop getName] clocked by [$net getName]"
}

# ---------------------------------------------------------------------------
# Legal places
# ---------------------------------------------------------------------------
# Fillers are taken out, every released cell is locked, and the patch cells
# take free sites near their first places. Fillers that no patch cell covers
# go back under their own names and the gaps get new ones.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
set fillers {}
dict for {name entry} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend fillers [list $name {*}$entry]
    }
}
puts "eco1: [llength $fillers] fillers taken out"

set in_patch [dict create]
foreach inst $patch_cells {
    dict set in_patch $inst 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $in_patch $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density $place_density
detailed_placement

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Each new register takes the nearest scan enable net with room, and the new
# registers join the clk chain whose register lies nearest their centre,
# after that register, in the order of a nearest-neighbour walk.
set enables {}
foreach net [$block getNets] {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr count
        }
    }
    set source [net_driver $net]
    if {!$count || $source eq "NULL"} continue
    lappend enables [list $net [net_loads $net] [[$source getInst] getLocation]]
}
foreach flop $new_flops {
    set index [nearest $enables [$flop getLocation] [expr {100000 * $dbu}]]
    if {$index < 0} {
        error "eco1: no scan enable net has room for [$flop getName]"
    }
    lassign [lindex $enables $index] net count
    [$flop findITerm SCE] connect $net
    lset enables $index 1 [expr {$count + 1}]
}

set chain_list [open $start_dir/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_list] \n] \n]
close $chain_list
set chain_of [dict create]
foreach line $chain_lines {
    if {[string match #* $line] || [llength $line] != 4} continue
    lassign $line chain position clock name
    if {$clock eq "clk"} {
        dict set chain_of [string map {[ \\[ ] \\]} $name] $chain
    }
}

set centre [centre_of $new_flops]
set anchor NULL
set best 1e30
dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    set length [distance [$inst getLocation] $centre]
    if {$length < $best} {
        set anchor $inst
        set best $length
    }
}

set order {}
set left $new_flops
set last $anchor
while {[llength $left]} {
    set next [lindex $left 0]
    foreach flop $left {
        if {[distance [$flop getLocation] [$last getLocation]] < [distance [$next getLocation] [$last getLocation]]} {
            set next $flop
        }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set last $next
}

# The next register's scan input may sit behind buffers on the anchor's
# output, so the walk follows buffers and delay cells to the first SCD pin or
# scan output.
proc scan_successor {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list $net $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list $net $iterm]
                }
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    error "eco1: no scan successor after [$net getName]"
}

lassign [scan_successor [[$anchor findITerm Q] getNet]] link successor
foreach flop $order {
    [$flop findITerm SCD] connect $link
    set link [layout_net [dict get [dict get $pins [$flop getName]] Q]]
}
$successor disconnect
$successor connect $link
puts "eco1: new registers stitched after [$anchor getName] in chain [dict get $chain_of [$anchor getName]]"

# Chain list: the released one with the new registers after the anchor
set chain_file [open $build_dir/scan_chains.txt w]
set shift 0
foreach line $chain_lines {
    if {[string match #* $line] || [llength $line] != 4} {
        puts $chain_file $line
        continue
    }
    lassign $line chain position clock name
    if {$chain == [dict get $chain_of [$anchor getName]]} {
        set position [expr {$position + $shift}]
    }
    puts $chain_file [format "%-7d %-9d %-7s %s" $chain $position $clock $name]
    if {[string map {[ \\[ ] \\]} $name] eq [$anchor getName]} {
        foreach flop $order {
            incr position
            puts $chain_file [format "%-7d %-9d %-7s %s" $chain $position $clock [string map {\\ {}} [$flop getName]]]
        }
        set shift [llength $order]
    }
}
close $chain_file

# ---------------------------------------------------------------------------
# Repair of the patch
# ---------------------------------------------------------------------------
# The patch is synthesis's logic, unsized and unbuffered for its places. It
# is repaired at placement and again on global routes, with every released
# cell and every released net whose pins are unchanged under dont_touch, so
# that only patch cells are sized and only patch nets buffered.
proc touched_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_shape $net]} continue
        lappend names $name
    }
    return $names
}

proc guard_released {on} {
    global block start_cells start_nets guarded
    if {$on} {
        set guarded {}
        set touched [dict create]
        foreach name [touched_nets] {
            dict set touched $name 1
        }
        foreach inst [$block getInsts] {
            if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend guarded $inst
            }
        }
        foreach net [$block getNets] {
            if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend guarded $net
            }
        }
    } else {
        foreach object $guarded {
            $object setDoNotTouch 0
        }
    }
}

proc repair_patch {stage} {
    guard_released 1
    report_scenes "eco1: $stage, before repair,"
    repair_design
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    guard_released 0
    detailed_placement
    report_scenes "eco1: $stage, repaired,"
}

estimate_parasitics -placement
repair_patch placement

# Nets whose pins changed lose their wires and are routed anew. The others
# keep theirs, though the router may move a neighbour's wire to make room.
proc route_touched {} {
    set names [touched_nets]
    foreach name $names {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    return $names
}

route_touched
estimate_parasitics -global_routing
global_route -start_incremental
repair_patch "global route"
set touched [route_touched]
puts "eco1: [llength $touched] nets routed anew"

# Cells that the repairs added take the prefix too.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![string match $prefix* $name] && [$inst findITerm Q] eq "NULL"} {
        $inst rename $prefix$name
    }
}

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set patch_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend patch_cells $inst
    }
}
set covered [dict create]
foreach inst $patch_cells {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach filler $fillers {
    lassign $filler name master location orient
    set view [$db findMaster $master]
    set left  [lindex $location 0]
    set right [expr {$left + [$view getWidth]}]
    set free 1
    if {[dict exists $covered [lindex $location 1]]} {
        foreach span [dict get $covered [lindex $location 1]] {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                set free 0
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $view $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}
filler_placement -prefix ${prefix}FILLER_ $filler_cells
global_connect

detailed_route -verbose 1 -no_timing

# Diodes go in only where the routed wires break an antenna ratio, and the
# nets that get one are routed again.
set antenna_faults [check_antennas -report_file $build_dir/10_eco_antennas.rpt]
puts "eco1: $antenna_faults antenna faults after the route"
if {$antenna_faults} {
    remove_fillers
    global_route -start_incremental
    repair_antennas $diode_cell -ratio_margin 10
    route_touched
    filler_placement -prefix ${prefix}FILLER_ $filler_cells
    global_connect
    detailed_route -verbose 1 -no_timing
    set antenna_faults [check_antennas -report_file $build_dir/10_eco_antennas.rpt]
    puts "eco1: $antenna_faults antenna faults after the repair"
}

save_stage 10_eco

# The pins are the released ones, and so is their order for the hand-off.
# The copy takes the stage's time, since make judges the stage by its
# outputs' dates and a copy keeps the original's.
file copy -force $start_dir/pin_order.csv $build_dir/pin_order.csv
file mtime $build_dir/pin_order.csv [clock seconds]

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
set patch [open $build_dir/eco_patch.txt w]
puts $patch "# ECO 1 patch of $start_level, written by eco/eco1.tcl"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        puts $patch "added\t$name\t$master"
        continue
    }
    lassign [dict get $start_cells $name] old_master location orient
    if {$old_master ne $master} {
        puts $patch "resized\t$name\t$old_master\t$master"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "eco1: released cell $name moved"
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts $patch "removed\t$name\t[lindex $entry 0]"
    }
}
foreach name [touched_nets] {
    puts $patch "net\t$name"
}
dict for {name shape} $start_nets {
    if {[$block findNet $name] eq "NULL"} {
        puts $patch "net\t$name"
    }
}
close $patch

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_corner_parasitics 10_eco
read_corner_parasitics 10_eco

report_scenes "eco1: extracted,"
