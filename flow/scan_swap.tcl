# ---------------------------------------------------------------------------
# scan_swap.tcl  Swap of every flip-flop for its scan twin
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan_swap: the port scan_en has no net"
}
set scan_enable [$scan_enable_port getNet]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# The scan twin has two more pins, which a master swap in place refuses. Each
# flop is therefore rebuilt under its own name with the same nets, place and
# group, so the registers still pair with the RTL.
proc replace_master {block inst twin} {
    set name      [$inst getName]
    set group     [$inst getGroup]
    set status    [$inst getPlacementStatus]
    set location  [$inst getLocation]
    set orient    [$inst getOrient]
    set untouched [$inst isDoNotTouch]
    set nets      {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }

    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    $scan setDoNotTouch $untouched
    return $scan
}

# sg13g2_dfrbp_N and sg13g2_dfrbpq_N become sg13g2_sdfrbp_N and
# sg13g2_sdfrbpq_N, which keep every pin of the plain flop and add SCD and SCE.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_\d+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped [dict create]
foreach inst $flops {
    set twin_name [regsub {^sg13g2_} [[$inst getMaster] getName] sg13g2_s]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin $twin_name for [$inst getName]"
    }
    set scan [replace_master $block $inst $twin]
    [$scan findITerm SCE] connect $scan_enable
    dict incr swapped [$twin getName]

    # Until the chains are stitched, SCD reads the flop's own output, so that
    # no input is left open in the stages between.
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$scan getName]_scan_q"]
    }
    [$scan findITerm SCD] connect [$output getNet]
}

# Every flop must now be a scan flop.
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a plain flop"
    }
}

# Scan enable buffer
# The port is held constant by case analysis in both modes, so the port
# buffering of the placement stage passes it over. It gets its own buffer
# here, and the repair after placement builds the tree behind it.
set buffer_master [$db findMaster sg13g2_buf_8]
set buffer [odb::dbInst_create $block $buffer_master scan_en_port_buffer]
set tree   [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_enable getITerms] {
    $iterm disconnect
    $iterm connect $tree
}
[$buffer findITerm A] connect $scan_enable
[$buffer findITerm X] connect $tree

set total 0
dict for {name count} $swapped {
    puts [format "scan_swap: %-18s %6d" $name $count]
    incr total $count
}
puts [format "scan_swap: %-18s %6d" total $total]
if {$total == 0} {
    error "scan_swap: no flip-flop found"
}

save_stage 2_scan
