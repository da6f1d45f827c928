# ---------------------------------------------------------------------------
# port_timing.tcl  Port timing of a level's hand-off views
# ---------------------------------------------------------------------------
# Run in OpenSTA, once a corner, with HANDOFF_DIR (the level's hand-off
# folder), CORNER (slow or fast), PERIOD (clk's functional period) and
# SKEW_REPORT (the port skew report, for each clock's mean arrival at its
# registers). The block's functional view is instanced in a wrapper, driven
# by sg13g2_buf_2 on every input, clk and rd_clk too, with 10 fF on every
# output. Each port group gets its budget counted from the mean arrival, with
# the constraints' uncertainties, and the worst pin's figure and slack are
# printed as one line a figure.

set handoff_dir $env(HANDOFF_DIR)
set corner      $env(CORNER)
set period      $env(PERIOD)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![info exists cell_corner($corner)]} {
    error "port_timing: CORNER must be slow or fast, not '$corner'"
}
set view $handoff_dir/stonechat_hpu_func_$cell_corner($corner).lib
set cells $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach file [list $view $cells $env(SKEW_REPORT)] {
    if {![file readable $file]} {
        error "port_timing: cannot read $file"
    }
}

# Mean register arrival of each clock at this corner
set channel [open $env(SKEW_REPORT)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(clk|rd_clk)\s+(slow|fast)\s+\d+\s+[\d.]+\s+([\d.]+)\s} $line -> clock line_corner value] &&
            $line_corner eq $corner} {
        set mean($clock) $value
    }
}
close $channel
foreach clock {clk rd_clk} {
    if {![info exists mean($clock)]} {
        error "port_timing: no $corner mean arrival of $clock in $env(SKEW_REPORT)"
    }
}

read_liberty $cells
read_liberty $view

# Wrapper
set block [get_lib_cells */stonechat_hpu]
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $block] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus [expr {max([dict exists $widths $bus] ? [dict get $widths $bus] : 0, $bit + 1)}]
        set name $bus
    }
    dict set directions $name [get_property $pin direction]
}
set wrapper [file join [file dirname $env(OUT)] port_timing_wrapper.v]
set channel [open $wrapper w]
puts $channel "module chip ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $channel "  [expr {$direction eq "input" ? "input" : "output"}] $range$name;"
}
puts $channel "  stonechat_hpu u_block ([join [lmap name [dict keys $directions] {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design chip

# Clocks and budgets as the constraints give them
create_clock -name clk    -period $period [get_ports clk]
create_clock -name rd_clk -period 10.0    [get_ports rd_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

set groups {
    tdc_inputs     clk    in  5.4 {tdc_valid* tdc_zone* tdc_time* tdc_marker}
    tdc_gate       clk    out 5.4 {tdc_gate[*]}
    tdc_gate_start clk    out 5.4 {tdc_gate_start*}
    cmd_inputs     clk    in  3.7 {cmd_valid cmd_last cmd_data*}
    cmd_ready      clk    out 3.7 {cmd_ready}
    res_ready      rd_clk in  4.0 {res_ready}
    res_outputs    rd_clk out 4.0 {res_valid res_last res_data*}
}
foreach {name clock direction budget pattern} $groups {
    set ports [get_ports $pattern]
    if {$direction eq "in"} {
        set_input_delay -max [expr {$mean($clock) + $budget}] -clock $clock $ports
        set_input_delay -min $mean($clock) -clock $clock $ports
    } else {
        set_output_delay -max [expr {$budget - $mean($clock)}] -clock $clock $ports
        set_output_delay -min [expr {-$mean($clock)}] -clock $clock $ports
    }
}

# Worst path of a group: its slack, and the view's figure at the pin, which
# is the setup or hold requirement of an input and the clock-to-output time
# of an output from the edge at the block's clock pin
proc worst {direction delay ports} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    sta::redirect_string_begin
    report_checks $side $ports -path_delay $delay -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "port_timing: no $delay path [string range $side 1 end] [get_full_name [lindex $ports 0]]"
    }
    if {$direction eq "in"} {
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        if {![regexp "(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+library $kind time" $text -> figure]} {
            error "port_timing: no library $kind time in the path"
        }
        set figure [expr {$kind eq "setup" ? -$figure : $figure}]
    } else {
        set figure [expr {[pin_time $text {u_block/(tdc|cmd|res)\S* \(}] - [pin_time $text {u_block/\S*clk \(}]}]
    }
    return [list $figure $slack]
}

proc pin_time {text pattern} {
    foreach line [split $text \n] {
        if {[regexp $pattern $line] && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> delay time]} {
            return $time
        }
    }
    error "port_timing: no pin matching '$pattern' in the path"
}

set lines {}
set missed {}
foreach {name clock direction budget pattern} $groups {
    set ports [get_ports $pattern]
    foreach delay {max min} {
        lassign [worst $direction $delay $ports] figure slack
        set kind [expr {$direction eq "in" ? ($delay eq "max" ? "setup" : "hold") :
                        ($delay eq "max" ? "late" : "early")}]
        lappend lines [format "%-6s %-15s %-6s %8.3f %8.3f" $corner $name $kind $figure $slack]
        if {$slack < 0} {
            lappend missed "$name $kind"
        }
    }
}
set channel [open $env(OUT) a]
puts $channel [join $lines \n]
close $channel
puts "port_timing: $corner corner written to $env(OUT)"
if {[llength $missed]} {
    error "port_timing: FAIL, budget missed at the $corner corner: [join $missed {, }]"
}
