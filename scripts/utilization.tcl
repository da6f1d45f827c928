# ---------------------------------------------------------------------------
# utilization.tcl  Starting utilization of a placed design
# ---------------------------------------------------------------------------

# Without UTIL_DB the design already loaded is measured.
if {[info exists env(UTIL_DB)]} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    if {[file extension $env(UTIL_DB)] eq ".def"} {
        read_lef $tech_lef
        foreach lef $lef_files {
            read_lef $lef
        }
        read_def $env(UTIL_DB)
    } else {
        read_db $env(UTIL_DB)
    }
}

set util_block [ord::get_db_block]
set util_dbu   [$util_block getDbUnitsPerMicron]

# Cell area
# Cells of the tree and of repair carry the source TIMING and are counted
# apart from the netlist's own.
set cell_area   0.0
set added_area  0.0
set cell_count  0
set added_count 0
foreach inst [$util_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $util_dbu / $util_dbu}]
    if {[$inst getSourceType] eq "TIMING"} {
        set added_area [expr {$added_area + $area}]
        incr added_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Row area
# Rows are cut around the macros and their halos, so their area less hard
# placement blockages is the area left for cells.
set hard_boxes {}
foreach blockage [$util_block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend hard_boxes [$blockage getBBox]
    }
}
set row_area 0.0
foreach row [$util_block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach hard $hard_boxes {
        set dx [expr {min([$box xMax], [$hard xMax]) - max([$box xMin], [$hard xMin])}]
        set dy [expr {min([$box yMax], [$hard yMax]) - max([$box yMin], [$hard yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - double($dx) * $dy}]
        }
    }
    set row_area [expr {$row_area + $area / $util_dbu / $util_dbu}]
}
if {$row_area <= 0} {
    error "utilization: the design has no rows"
}

set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "utilization: netlist cells   %8d  %12.1f um2" $cell_count $cell_area]
puts [format "utilization: added cells     %8d  %12.1f um2" $added_count $added_area]
puts [format "utilization: row area                  %12.1f um2" $row_area]
puts [format "utilization: starting utilization      %12.2f %%" $utilization]
