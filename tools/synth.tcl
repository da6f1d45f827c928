# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of stonechat_hpu at the slow corner
# ---------------------------------------------------------------------------

if {[llength $argv] != 5} {
    puts stderr "synth.tcl: expected OUTPUT_FOLDER FILE_LIST SDC CANDIDATES THREADS, got: $argv"
    exit 2
}
lassign $argv out_dir file_list sdc_file candidates threads
file mkdir $out_dir

set pdk     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set macros  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Cells first, since the first library sets the units.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_$corner.lib
}

# Wires from the process rather than a wire load model, with the same
# technology view that the layout and sign-off read
read_lef -tech $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $pdk/sg13g2_sram/lef/$macro.lef
}

# Scan flops come from the swap after the floorplan, and hold delays from
# repair in layout, so synthesis maps to plain flops and logic only.
# sg13g2_dfrbp_2 is barred as in the kit's OpenROAD platform.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*
              sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# The library bars the clock gate with test enable from mapping, but the
# hpu_clock_gate wrapper instantiates it on purpose.
unset_dont_use sg13g2_slgcp_1

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[string match "+*" $line] || [string match "-*" $line]} {
        puts stderr "synth.tcl: $file_list: only file names are read, not '$line'"
        exit 2
    }
    lappend sources $line
}
close $list_channel

read_rtl -top stonechat_hpu -parameter CANDIDATES=$candidates {*}$sources

# Registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the netlist pairs one to one with the RTL in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n rd_rst_n}

link_design stonechat_hpu

# The clock gates are instantiated by their wrappers and stay, whatever their
# enable. No further gates are inferred. Registers have no cell yet and answer
# ref_name with a warning, so they are passed over by their $_ tag.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/synth_hints

write_netlist $out_dir/synth.v
write_hints $out_dir/synth_hints
write_register_record $out_dir/synth_registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_results                   > $out_dir/synth_results.txt
report_cell_usage -flat          > $out_dir/synth_cells.txt
report_estimate -path_count 4    > $out_dir/synth_estimate.txt
report_checks -path_count 20     > $out_dir/synth_paths.txt
report_check_types -violators    > $out_dir/synth_checks.txt

# Cell classes
set counts      [dict create]
set areas       [dict create]
set scan_extra  0.0
foreach class {flop clock_gate buffer inverter tie macro logic} {
    dict set counts $class 0
    dict set areas  $class 0.0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[get_property $cell is_macro] || $master in $macros} {
        set class macro
    } elseif {[regexp {^sg13g2_(dfrbpq?)_(\d+)$} $master -> kind size]} {
        set class flop
        set twin [get_lib_cells sg13g2_s${kind}_$size]
        set scan_extra [expr {$scan_extra + [get_property $twin area] - $area}]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        set class clock_gate
    } elseif {[get_property $cell is_buffer]} {
        set class buffer
    } elseif {[get_property $cell is_inverter]} {
        set class inverter
    } elseif {[string match sg13g2_tie* $master]} {
        set class tie
    } else {
        set class logic
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
}

# Tied pins
# Layout gives each tied pin a tie cell of its own, which synthesis shares.
set tied_pins 0
foreach cell [get_cells *] {
    if {![string match sg13g2_tie* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach net [get_nets -of_objects $pin] {
            incr tied_pins [expr {int([get_property $net fanout])}]
        }
    }
}
set tie_area [get_property [get_lib_cells sg13g2_tiehi] area]

set cell_count 0
set cell_area  0.0
foreach class {flop clock_gate buffer inverter tie logic} {
    incr cell_count [dict get $counts $class]
    set cell_area [expr {$cell_area + [dict get $areas $class]}]
}
set plain_count [expr {$cell_count - [dict get $counts buffer]}]
set plain_area  [expr {$cell_area - [dict get $areas buffer]}]

set summary [open $out_dir/synth_area.txt w]
puts $summary [format "%-28s %10s %14s" class cells "area (um2)"]
foreach class {flop clock_gate buffer inverter tie logic macro} {
    puts $summary [format "%-28s %10d %14.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts $summary [format "%-28s %10d %14.1f" "standard cells" $cell_count $cell_area]
puts $summary [format "%-28s %10d %14.1f" "standard cells, no buffers" $plain_count $plain_area]
puts $summary [format "%-28s %10s %14.1f" "scan flop swap, added" "" $scan_extra]
puts $summary [format "%-28s %10d %14.1f" "standard cells with scan" $cell_count [expr {$cell_area + $scan_extra}]]
puts $summary [format "%-28s %10d %14.1f" "tie cells, one a pin" $tied_pins [expr {$tied_pins * $tie_area}]]
puts $summary ""

# Slack by the layout estimate, which counts the buffers left to layout
set estimate_slack 1e30
set estimate_channel [open $out_dir/synth_estimate.txt]
foreach line [split [read $estimate_channel] \n] {
    if {[regexp {, slack (-?[0-9.]+)$} $line -> slack]} {
        set estimate_slack [expr {min($estimate_slack, $slack)}]
    }
}
close $estimate_channel
puts $summary [format "%-28s %10s %14.3f" "estimated slack (ns)" "" $estimate_slack]

# Slack with ideal clocks and unbuffered nets
foreach clock {clk rd_clk} {
    set slack 1e30
    foreach pin [all_registers -clock $clock -data_pins] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    puts $summary [format "%-28s %10s %14.3f" "unbuffered slack $clock (ns)" "" $slack]
}
close $summary
