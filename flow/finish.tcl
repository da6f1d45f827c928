# ---------------------------------------------------------------------------
# finish.tcl  Fill, final checks, database, DEF and GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage 10_eco
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# The rows were filled before detailed routing. This pass fills any gap that
# a later step left, again with plain fillers alone.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc filler_count {block cells} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $cells} {
            incr count
        }
    }
    return $count
}

set fillers_before [filler_count $block $filler_cells]
filler_placement $filler_cells
global_connect
set fillers_added [expr {[filler_count $block $filler_cells] - $fillers_before}]
puts "finish: $fillers_added fillers added to $fillers_before"

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------
set faults {}

set placement_report $build_dir/final_placement.rpt
file delete $placement_report
check_placement -verbose -report_file_name $placement_report
if {[file exists $placement_report] && [file size $placement_report] > 0} {
    lappend faults "placement, see final_placement.rpt"
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    lappend faults "$unplaced instances unplaced"
}

set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
if {$antennas} {
    lappend faults "$antennas antenna violations"
}

drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
    lappend faults "$markers DRC markers, see final_drc.rpt"
}

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $build_dir/final_$net.rpt} message]} {
        lappend faults "supply $net: $message"
    }
}

if {[llength $faults]} {
    error "finish: [join $faults {; }]"
}
puts "finish: placement, antennas, DRC and supplies clean"

# ---------------------------------------------------------------------------
# Database and DEF
# ---------------------------------------------------------------------------
# Both are written before any extraction, which drops the router's patches.
write_db $build_dir/final.odb.tmp
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb
write_def $build_dir/final.def.tmp
file rename -force $build_dir/final.def.tmp $build_dir/final.def

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# KLayout reads the DEF with the LEF views and the platform's layer map, then
# the kit's cell and macro GDS take the place of the LEF views. The map sends
# DEF pins to the pin datatype (2), so their shapes are also copied to the
# drawing datatype (0), where the DRC deck reads metal. Every placed master
# must find its layout in the GDS. The layer map is copied into the level
# folder at run time.
set gds_dir  $build_dir/gds
file mkdir $gds_dir
file copy -force $platform/sg13g2.map $gds_dir/sg13g2.map

set gds_files [list $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $pdk/sg13g2_sram/gds/$bank_master.gds \
                    $pdk/sg13g2_sram/gds/$list_master.gds]

set merge_script $gds_dir/merge.py
set script [open $merge_script w]
puts $script {import sys
import klayout.db as db

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
placed = set(layout.cell(index).name for index in top.each_child_cell())

# LEF views give way to the GDS cells, and vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

empty = sorted(name for name in placed
               if not name.startswith("VIA_") and layout.cell(name).bbox().empty())
if empty:
    sys.exit("merge: no layout for " + " ".join(empty))

# Pins on the drawing datatype too
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0 or info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit("merge: cells outside the top: " + " ".join(orphans[:10]))
result.write(gds_out)
print("merge: %d placed masters, %d pin shapes copied, %d cells written"
      % (len(placed), copied, result.cells()))
}
close $script

set log_file $gds_dir/merge.log
exec klayout -b -r $merge_script \
    -rd def_file=$build_dir/final.def \
    -rd top_name=$design \
    -rd map_file=$gds_dir/sg13g2.map \
    -rd lef_files=[join [concat $tech_lef $lef_files] " "] \
    -rd gds_files=[join $gds_files " "] \
    -rd gds_out=$gds_dir/final.gds >& $log_file
file rename -force $gds_dir/final.gds $build_dir/final.gds
puts "finish: [string trim [exec grep {^merge:} $log_file]]"
