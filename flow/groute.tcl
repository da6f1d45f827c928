# ---------------------------------------------------------------------------
# groute.tcl  Trial global route with overflow by region
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage 6_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

set congestion_file $build_dir/groute_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $congestion_file

# ---------------------------------------------------------------------------
# Overflow by region
# ---------------------------------------------------------------------------
# Channels lie between the facing pin edges of each bank pair and gaps between
# back-to-back banks, both over the height of the bank row. The rest of the
# row is macro, and the south strip and north region are the rows below and
# above it. A gcell that overlaps a channel or gap counts there, since over
# a bank it has no vertical tracks of its own.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks [list [macro_number [$inst getName] bank] $inst]
    }
}
set regions {}
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry number inst
    set box [$inst getBBox]
    set x0  [expr {double([$box xMin]) / $dbu}]
    set x1  [expr {double([$box xMax]) / $dbu}]
    set row_y0 [expr {double([$box yMin]) / $dbu}]
    set row_y1 [expr {double([$box yMax]) / $dbu}]
    if {$number % 2 == 0} {
        if {$number > 0} {
            lappend regions [list "gap [expr {$number / 2 - 1}]" $east_x1 $row_y0 $x0 $row_y1]
        }
        set west_x1 $x1
    } else {
        lappend regions [list "channel [expr {$number / 2}]" $west_x1 $row_y0 $x0 $row_y1]
        set east_x1 $x1
    }
}
lappend regions [list "bank row" -1e9 $row_y0 1e9 $row_y1]
lappend regions [list "south strip" -1e9 -1e9 1e9 $row_y0]
lappend regions [list "north region" -1e9 $row_y1 1e9 1e9]

foreach region $regions {
    set name [lindex $region 0]
    set edges($name) 0
    set vertical($name) 0
    set horizontal($name) 0
}
if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    set direction ""
    set overflow 0
    foreach line [split [read $report] \n] {
        regexp {violation type: (\w+)} $line -> direction
        regexp {congestion:(\d+)} $line -> overflow
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        set y [expr {($y0 + $y1) / 2.0}]
        foreach region $regions {
            lassign $region name rx0 ry0 rx1 ry1
            if {$x1 > $rx0 && $x0 < $rx1 && $y >= $ry0 && $y <= $ry1} {
                incr edges($name)
                if {$direction eq "Vertical"} {
                    incr vertical($name) $overflow
                } else {
                    incr horizontal($name) $overflow
                }
                break
            }
        }
    }
    close $report
}

set lines [list [format "%-14s %12s %12s %12s %12s" region "gcell edges" vertical horizontal "tracks over"]]
set total_edges 0
set total_tracks 0
foreach region $regions {
    set name [lindex $region 0]
    set tracks [expr {$vertical($name) + $horizontal($name)}]
    lappend lines [format "%-14s %12d %12d %12d %12d" $name $edges($name) \
        $vertical($name) $horizontal($name) $tracks]
    incr total_edges $edges($name)
    incr total_tracks $tracks
}
lappend lines [format "%-14s %12d %12s %12s %12d" total $total_edges "" "" $total_tracks]
set summary [open $build_dir/groute_overflow.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
