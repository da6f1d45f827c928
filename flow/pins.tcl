# ---------------------------------------------------------------------------
# pins.tcl  Pin placement by interface
# ---------------------------------------------------------------------------

# Sourced by floorplan.tcl once the macros stand.

set die    [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc bus_bits {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_group {ports edge centre} {
    if {$edge in {south north}} {
        set pitch $::pin_pitch_ns
        set layer $::pin_layer_ns
        set grid  $::track_x_pitch
    } else {
        set pitch $::pin_pitch_ew
        set layer $::pin_layer_ew
        set grid  $::track_y_pitch
    }
    set start [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
    set index 0
    foreach port $ports {
        if {[$::block findBTerm $port] eq "NULL"} {
            error "pins: port $port is not in the netlist"
        }
        set along [expr {round(($start + $index * $pitch) / $grid) * $grid}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $::die_y1] }
            west  { set location [list 0 $along] }
            east  { set location [list $::die_x1 $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ---------------------------------------------------------------------------
# TDC port, south
# ---------------------------------------------------------------------------
# Group g lies under the channel of lane g, where its lane sits.
for {set group 0} {$group < 4} {incr group} {
    set ports [list "tdc_valid\[$group\]"]
    lappend ports {*}[bus_bits tdc_zone [expr {7 * $group}] [expr {7 * $group + 6}]]
    lappend ports {*}[bus_bits tdc_time [expr {12 * $group}] [expr {12 * $group + 11}]]
    lappend ports "tdc_gate\[$group\]"
    set centre [expr {$core_x0 + $group * $pair_pitch + $bank_width + $channel / 2.0}]
    place_group $ports south $centre
}

# Clock, reset, marker and segment start at the centre, clk in the middle
set ports [bus_bits tdc_gate_start 0 5]
lappend ports rst_n clk tdc_marker
lappend ports {*}[bus_bits tdc_gate_start 6 11]
place_group $ports south [expr {$die_x1 / 2.0}]

# ---------------------------------------------------------------------------
# Command and result streams, north
# ---------------------------------------------------------------------------
# Both lie between the list memories, the command stream to the west.
set gap_x0 [expr {$core_x0 + $list_width}]
set gap_x1 [expr {$core_x1 - $list_width}]
set third  [expr {($gap_x1 - $gap_x0) / 3.0}]

set ports {cmd_valid cmd_ready cmd_last}
lappend ports {*}[bus_bits cmd_data 0 31]
place_group $ports north [expr {$gap_x0 + $third}]

set ports {rd_clk rd_rst_n res_valid res_ready res_last}
lappend ports {*}[bus_bits res_data 0 31]
place_group $ports north [expr {$gap_x0 + 2 * $third}]

# ---------------------------------------------------------------------------
# Scan, west and east
# ---------------------------------------------------------------------------
set scan_y [expr {$core_y0 + $south_strip / 2.0}]
place_group [concat scan_en [bus_bits scan_in 0 7]] west $scan_y
place_group [bus_bits scan_out 0 7] east $scan_y

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place given for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}

# ---------------------------------------------------------------------------
# Pin order table
# ---------------------------------------------------------------------------
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin  [lindex [$bterm getBPins] 0]
    set box  [lindex [$pin getBoxes] 0]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge [lindex [lsort -real -index 0 [list \
        [list $y south] [list [expr {$die_y1 - $y}] north] \
        [list $x west] [list [expr {$die_x1 - $x}] east]]] 0 1]
    set along [expr {$edge in {south north} ? $x : $y}]
    set order [lsearch {south east north west} $edge]
    lappend rows [list $order $along [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
}
set table [open $build_dir/pin_order.csv w]
puts $table "port,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row order along name edge layer x y
    puts $table [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
close $table
