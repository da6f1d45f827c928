# ---------------------------------------------------------------------------
# eq_job.tcl  Equivalence job of RTL against a layout netlist
# ---------------------------------------------------------------------------

# With a seventh argument the golden is the RTL of that file list, an earlier
# release, and every clock gate of the netlist is read as the enable of its
# registers. Registers are paired one to one, so the proof holds register by
# register, and the hints, which belong to another RTL, are left out.
if {[llength $argv] ni {6 7}} {
    puts stderr "eq_job.tcl: expected WORK_FOLDER FILE_LIST CANDIDATES NETLIST HINTS THREADS ?GOLDEN_FILE_LIST?, got: $argv"
    exit 4
}
lassign $argv work_dir file_list candidates netlist hints threads golden_list
set against_release [expr {$golden_list ne ""}]
if {$against_release} {
    set file_list $golden_list
}

set top     stonechat_hpu
set pdk     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
set macros  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set clocks  {clk rd_clk}

set libraries [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro $macros {
    lappend libraries $pdk/sg13g2_sram/lib/${macro}_$corner.lib
}

foreach input [list $file_list $netlist $hints] {
    if {![file exists $input]} {
        puts stderr "eq_job.tcl: missing input $input"
        exit 4
    }
}

# Work folders
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
file mkdir $work_dir
set work_dir [file normalize $work_dir]
set in_dir   $work_dir/in
foreach old [list $in_dir $work_dir/job.yaml $work_dir/export.tcl $work_dir/report.json $work_dir/eqcheck.log] {
    file delete -force $old
}
file mkdir $in_dir

proc run {args} {
    if {[catch {exec {*}$args >@stdout 2>@stderr} message]} {
        puts stderr "eq_job.tcl: [lindex $args 0] failed: $message"
        exit 4
    }
}

# ---------------------------------------------------------------------------
# Layout netlist
# ---------------------------------------------------------------------------
set extension [file extension $netlist]
if {$extension eq ".odb"} {
    set export $work_dir/export.tcl
    set channel [open $export w]
    puts $channel "read_db [file normalize $netlist]"
    puts $channel "write_verilog $in_dir/layout_full.v"
    close $channel
    run laypnr -threads $threads -no_splash -exit $export
    set layout_full $in_dir/layout_full.v
} elseif {$extension eq ".v"} {
    set layout_full $netlist
} else {
    puts stderr "eq_job.tcl: the netlist must be a .v or .odb file, not $netlist"
    exit 4
}

# The scan outputs leave the port list, and their nets stay as plain wires.
set channel [open $layout_full]
set text [read $channel]
close $channel
set port_list_pattern "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $port_list_pattern $text -> port_range]} {
    puts stderr "eq_job.tcl: no module $top in $layout_full"
    exit 4
}
set ports [string range $text {*}$port_range]
set ports [regsub -all {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $ports ""]
set text  [string replace $text {*}$port_range $ports]
if {[regsub {\moutput(\s+\[7:0\]\s+)scan_out\s*;} $text {wire\1scan_out;} text] != 1} {
    puts stderr "eq_job.tcl: no 'output \[7:0\] scan_out' in $layout_full"
    exit 4
}
set channel [open $in_dir/layout.v w]
puts -nonewline $channel $text
close $channel

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------
set library_words {}
foreach library $libraries {
    lappend library_words --lib $library
}
run gatesyn ref --top $top {*}$library_words -G CANDIDATES=$candidates \
    --remove-port scan_out --threads $threads \
    --findings $in_dir/reference.found -o $in_dir/reference.v -f $file_list

if {!$against_release} {
    file copy $hints $in_dir/hints
}

# An x, an undriven net or a full_case in the RTL lets any value pass there.
# Against a release an x stays a free input, the stricter reading, so the
# findings are not read.
set golden_x free
if {!$against_release} {
    set channel [open $in_dir/reference.found]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
            set golden_x dont_care
        }
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - [quoted {in/reference.v in/reference.v.boxes}]"
puts $channel "  - [quoted {in/layout.v in/reference.v.boxes}]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted $libraries]"
if {$against_release} {
    puts $channel "registers: paired"
} else {
    puts $channel "mode: replace"
}
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted $clocks]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
if {$against_release} {
    puts $channel "clock_gates: as_enables"
} else {
    puts $channel "hints: [quoted in/hints]"
}
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
# Only exit 0 means equivalent. A difference gives 1, and no answer 2 or more.
cd $work_dir
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status == 0} {
    exit 0
}
set error_code [dict get $options -errorcode]
if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set code [lindex $error_code 2]
    puts stderr "eq_job.tcl: eqcheck exit $code, see $work_dir/eqcheck.log"
    exit $code
}
puts stderr "eq_job.tcl: eqcheck did not run: $message"
exit 5
