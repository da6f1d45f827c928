# ---------------------------------------------------------------------------
# groute.tcl  Trial global route with usage and overflow by region
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage 6_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# With GROUTE_CAPACITY=real the layers keep no reserve, which shows what is
# over their real capacity.
set capacity_mode [expr {[info exists env(GROUTE_CAPACITY)] ? $env(GROUTE_CAPACITY) : "reserves"}]
if {$capacity_mode eq "real"} {
    array set route_adjustment {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
} elseif {$capacity_mode ne "reserves"} {
    error "groute: GROUTE_CAPACITY must be reserves or real, not '$capacity_mode'"
}
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

set congestion_file $build_dir/groute_congestion_$capacity_mode.rpt
set guide_file      $build_dir/groute_$capacity_mode.guide
file delete $congestion_file $guide_file
global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $congestion_file -guide_file $guide_file

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# The south strip lies below the bank row and the north band between the
# bank row and the list memories. The channels are the passages between the
# facing pin edges of each pair and the gaps between pairs, over the row's
# height. The control column lies between the list memories, up to the core's
# north edge.
set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set banks {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        lappend banks [list [macro_number [$inst getName] bank] $x0 $y0 $x1 $y1]
    } elseif {[macro_number [$inst getName] list] == 0} {
        set list0 [list $x0 $y0 $x1 $y1]
    } else {
        set list1 [list $x0 $y0 $x1 $y1]
    }
}

# Each region is a list of boxes
set passages {}
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry number x0 row_y0 x1 row_y1
    if {$number % 2 == 0} {
        if {$number > 0} {
            lappend passages [list $east_x1 $row_y0 $x0 $row_y1]
        }
        set west_x1 $x1
    } else {
        lappend passages [list $west_x1 $row_y0 $x0 $row_y1]
        set east_x1 $x1
    }
}
set list_y0 [expr {min([lindex $list0 1], [lindex $list1 1])}]
set region_names {"south strip" channels "north band" "control column"}
set region_boxes(south\ strip)    [list [list $core_x0 $core_y0 $core_x1 $row_y0]]
set region_boxes(channels)        $passages
set region_boxes(north\ band)     [list [list $core_x0 $row_y1 $core_x1 $list_y0]]
set region_boxes(control\ column) [list [list [lindex $list0 2] $list_y0 [lindex $list1 0] $core_y1]]

# ---------------------------------------------------------------------------
# Usage by region
# ---------------------------------------------------------------------------
# One measure for every trial: the wire length of the route guides on each
# routing layer, along the layer's direction and clipped to the region, over
# the track length that the layer offers there after its routing adjustment.
# A guide of n gcells stands for a wire between the centres of its end
# gcells, so it counts n - 1 gcells of length, and the one-gcell guides of
# pin access and via stacks count none. The macros take Metal2 to Metal4 away
# where they stand.
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

array set layer_direction {Metal2 V Metal3 H Metal4 V Metal5 H}
array set layer_pitch     [list Metal2 $track_x_pitch Metal3 $track_y_pitch Metal4 $track_x_pitch Metal5 $track_y_pitch]
set macro_layers {Metal2 Metal3 Metal4}

foreach name $region_names {
    set area 0.0
    set covered 0.0
    foreach box $region_boxes($name) {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            set covered [expr {$covered + [overlap $x0 $x1 $mx0 $mx1] * [overlap $y0 $y1 $my0 $my1]}]
        }
    }
    set region_area($name) $area
    foreach layer $signal_layers {
        set open_area [expr {$layer in $macro_layers ? $area - $covered : $area}]
        set capacity($name,$layer) [expr {$open_area / $layer_pitch($layer) * (1.0 - $route_adjustment($layer))}]
        set demand($name,$layer) 0.0
    }
}

# The gcell is the smallest guide side
set gcell 1e9
set guides [open $guide_file]
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line gx0 gy0 gx1 gy1
    set gcell [expr {min($gcell, $gx1 - $gx0, $gy1 - $gy0)}]
}
close $guides
set gcell [expr {double($gcell) / $dbu}]

set guides [open $guide_file]
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line gx0 gy0 gx1 gy1 layer
    if {![info exists layer_direction($layer)]} continue
    set gx0 [expr {double($gx0) / $dbu}]
    set gy0 [expr {double($gy0) / $dbu}]
    set gx1 [expr {double($gx1) / $dbu}]
    set gy1 [expr {double($gy1) / $dbu}]
    foreach name $region_names {
        foreach box $region_boxes($name) {
            lassign $box x0 y0 x1 y1
            set along_x [overlap $gx0 $gx1 $x0 $x1]
            set along_y [overlap $gy0 $gy1 $y0 $y1]
            if {$along_x <= 0 || $along_y <= 0} continue
            if {$layer_direction($layer) eq "H"} {
                set length [expr {$along_x * ($gx1 - $gx0 - $gcell) / ($gx1 - $gx0)}]
            } else {
                set length [expr {$along_y * ($gy1 - $gy0 - $gcell) / ($gy1 - $gy0)}]
            }
            set demand($name,$layer) [expr {$demand($name,$layer) + $length}]
        }
    }
}
close $guides

# ---------------------------------------------------------------------------
# Overflow by region
# ---------------------------------------------------------------------------
# A congested gcell edge counts in the region that holds its centre. The
# router writes no report when no edge is over.
foreach name [concat $region_names other] {
    dict set over $name 0
}
if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    set overflow 0
    foreach line [split [read $report] \n] {
        regexp {congestion:(\d+)} $line -> overflow
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set home other
        foreach name $region_names {
            foreach box $region_boxes($name) {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                    set home $name
                }
            }
            if {$home ne "other"} break
        }
        dict incr over $home $overflow
    }
    close $report
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines [list [format "%-15s %9s %8s %8s %8s %8s %8s %11s" \
    region "area mm2" Metal2 Metal3 Metal4 Metal5 usage "tracks over"]]
foreach name [concat $region_names other] {
    if {$name eq "other"} {
        set row [format "%-15s %9s %8s %8s %8s %8s %8s" other "" "" "" "" "" ""]
    } else {
        set used 0.0
        set offered 0.0
        set row [format "%-15s %9.3f" $name [expr {$region_area($name) / 1e6}]]
        foreach layer $signal_layers {
            set used    [expr {$used + $demand($name,$layer)}]
            set offered [expr {$offered + $capacity($name,$layer)}]
            set share [expr {$capacity($name,$layer) > 0 ? 100.0 * $demand($name,$layer) / $capacity($name,$layer) : 0.0}]
            append row [format " %7.1f%%" $share]
        }
        append row [format " %7.1f%%" [expr {100.0 * $used / $offered}]]
    }
    append row [format " %11d" [dict get $over $name]]
    lappend lines $row
}
set total 0
dict for {name tracks} $over {
    incr total $tracks
}
lappend lines "routing adjustment: $capacity_mode"
lappend lines "tracks over: $total"
set summary [open $build_dir/groute_$capacity_mode.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
