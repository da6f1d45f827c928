# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, macros and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_lef -tech $tech_lef
foreach lef $lef_files {
    read_lef -library $lef
}
read_libraries slow
read_verilog $netlist
link_design $design

# Synthesis buffers are dropped, since repair after placement buffers the
# nets for their real lengths.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The core as made, which may have been snapped to the rows
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Macros are found by master and ordered by the number in their path.
array set banks {}
array set lists {}
array set found {banks 0 lists 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $bank_master} {
        set banks([macro_number $name bank]) $inst
        incr found(banks)
    } elseif {$master eq $list_master} {
        set lists([macro_number $name list]) $inst
        incr found(lists)
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro $name ($master) has no place in the floorplan"
    }
}
foreach {kind count} {banks 8 lists 2} {
    set numbers [lsort -integer [array names $kind]]
    set expected {}
    for {set i 0} {$i < $count} {incr i} {
        lappend expected $i
    }
    if {$found($kind) != $count || $numbers ne $expected} {
        error "floorplan: expected $count $kind numbered $expected, found $found($kind) numbered '$numbers'"
    }
}

# Bank row
# Pair g stands over its channel. Bank 2g on the west is turned R90 so that
# its pins face east. Bank 2g+1 on the east is mirrored as well as turned
# (MXR90) so that its pins face west in the same order from south to north.
# Turned R270 it would put each bit at the opposite end of the channel from
# the same bit of its partner, and every net shared by the pair, such as the
# lane's write data and addresses, would run the full height of the channel.
# The width left after eight banks and three gaps is shared by the channels.
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {double([$bank_master_db getHeight]) / $dbu}]
set bank_height [expr {double([$bank_master_db getWidth]) / $dbu}]
set channel [expr {floor(($core_width - 8 * $bank_width - 3 * $bank_gap) / 4 / 0.005) * 0.005}]
if {$channel < $channel_min} {
    error "floorplan: channels of $channel um are under the $channel_min um minimum; widen the core"
}
set pair_pitch [expr {2 * $bank_width + $channel + $bank_gap}]
set bank_y     [expr {$core_y0 + $south_strip}]
puts [format "floorplan: channel %.3f um, pair pitch %.3f um" $channel $pair_pitch]

for {set lane 0} {$lane < 4} {incr lane} {
    set west_x [expr {$core_x0 + $lane * $pair_pitch}]
    set east_x [expr {$west_x + $bank_width + $channel}]
    place_macro -macro_name [$banks([expr {2 * $lane}]) getName] \
        -location [list $west_x $bank_y] -orientation R90 -exact
    place_macro -macro_name [$banks([expr {2 * $lane + 1}]) getName] \
        -location [list $east_x $bank_y] -orientation MXR90 -exact
}

# List memories
# Upright against the north edge, list 0 at the west end and list 1 at the
# east end, pins facing south.
set list_master_db [[ord::get_db] findMaster $list_master]
set list_width  [expr {double([$list_master_db getWidth]) / $dbu}]
set list_height [expr {double([$list_master_db getHeight]) / $dbu}]
set list_y [expr {$core_y1 - $list_height}]
place_macro -macro_name [$lists(0) getName] -location [list $core_x0 $list_y] -orientation R0 -exact
place_macro -macro_name [$lists(1) getName] \
    -location [list [expr {$core_x1 - $list_width}] $list_y] -orientation R0 -exact

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# The kit's cells carry their own well ties, so no tap cells are placed and
# rows are only cut around the macros. The halo also closes the gaps between
# back-to-back banks.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps between pairs
for {set lane 0} {$lane < 3} {incr lane} {
    set gap_x0 [expr {$core_x0 + ($lane + 1) * $pair_pitch - $bank_gap}]
    create_blockage -region [list $gap_x0 $bank_y \
        [expr {$gap_x0 + $bank_gap}] [expr {$bank_y + $bank_height}]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]

save_stage 1_floorplan
