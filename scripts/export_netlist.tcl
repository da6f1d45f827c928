# ---------------------------------------------------------------------------
# export_netlist.tcl  Verilog netlist of a layout database or DEF
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file $env(EXPORT_LAYOUT)
set netlist_file $env(EXPORT_NETLIST)

if {[file extension $layout_file] eq ".def"} {
    read_lef $tech_lef
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $layout_file
} else {
    read_db $layout_file
}

# Without supply pins, so that the kit's logic models can take the cells.
write_verilog $netlist_file.tmp
file rename -force $netlist_file.tmp $netlist_file
puts "export_netlist: [llength [[ord::get_db_block] getInsts]] instances to $netlist_file"
