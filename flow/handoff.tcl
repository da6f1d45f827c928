# ---------------------------------------------------------------------------
# handoff.tcl  Hand-off views of a routed level
# ---------------------------------------------------------------------------

# The check runs in OpenSTA, which keeps this command in its own namespace.
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {
        sta::set_thread_count $count
    }
}
source [file join [file dirname [info script]] settings.tcl]

set view $env(HANDOFF_VIEW)
if {$view ni {physical constraints timing check}} {
    error "handoff: HANDOFF_VIEW must be physical, constraints, timing or check, not '$view'"
}

set handoff_dir $build_dir/handoff
set work_dir    $build_dir/handoff_work
file mkdir $handoff_dir $work_dir

set supply_layer    TopMetal1
set mode_names      {func shift}

# Corner parasitics
# Each corner is extracted with a copy of the kit's nominal rules whose wire
# resistance is scaled, metal level by metal level, by the kit's maximum
# (slow) or minimum (fast) rule set against its nominal set, and written
# with its capacitance unit scaled, since those sets lie about 12% either
# side of the nominal one in capacitance. Vias keep the LEF's resistance,
# which the rule sets do not give.
set kit_rules [file join [file dirname $rc_rules] ihp-sg13g2]
array set rc_scale [list typ 1 {*}[array get corner_scale]]
array set rule_set {
    slow  max
    fast  min
}

# Resistance of each metal level, from the first entry of its first RESOVER
# table
proc rule_resistances {file_name} {
    set source [open $file_name]
    set lines [split [read $source] \n]
    close $source
    set found {}
    set level ""
    foreach line $lines {
        if {[regexp {^Metal } $line]} {
            if {![regexp {^Metal (\d+) RESOVER 0\s*$} $line -> level]} {
                set level ""
            }
            continue
        }
        if {$level ne "" && [llength $line] == 4 && [string is double -strict [lindex $line end]]} {
            dict set found $level [lindex $line end]
            set level ""
        }
    }
    if {![dict size $found]} {
        error "handoff: no resistance table in $file_name"
    }
    return $found
}

# The nominal rules with the resistance of each metal level, the last value
# of every row, scaled by the kit's SET rule set against its nominal one
proc write_corner_rules {set file_name} {
    set nominal [rule_resistances $::kit_rules.nom.magic.rules]
    set corner [rule_resistances $::kit_rules.$set.magic.rules]
    set source [open $::rc_rules]
    set lines [split [read $source] \n]
    close $source
    set level ""
    set scaled 0
    set kept {}
    foreach line $lines {
        if {[regexp {^Metal (\d+) } $line -> level]} {
            if {![dict exists $nominal $level] || ![dict exists $corner $level]} {
                error "handoff: the kit's rule sets give no resistance for metal level $level"
            }
            set scale [expr {[dict get $corner $level] / [dict get $nominal $level]}]
        } elseif {$level ne "" && [regexp {^[-0-9.]} $line] && [llength $line] >= 4} {
            set line [join [lreplace $line end end [expr {[lindex $line end] * $scale}]]]
            incr scaled
        }
        lappend kept $line
    }
    if {!$scaled} {
        error "handoff: no resistance scaled in $::rc_rules"
    }
    set target [open $file_name w]
    puts -nonewline $target [join $kept \n]
    close $target
    set scales [lmap {level ohms} $nominal {format %.3f [expr {[dict get $corner $level] / $ohms}]}]
    puts "handoff: the kit's $set rules scale resistance by [join $scales {, }] on metal levels 1 to [dict size $nominal]"
}

proc spef_file {corner} {
    return $::handoff_dir/${::design}_$::cell_corner($corner).spef
}

proc view_name {mode corner} {
    return ${::design}_${mode}_$::cell_corner($corner)
}

proc liberty_file {mode corner} {
    return $::handoff_dir/[view_name $mode $corner].lib
}

# ---------------------------------------------------------------------------
# Layout, netlists and parasitics
# ---------------------------------------------------------------------------
if {$view eq "physical"} {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]

    # Copies
    file copy -force $build_dir/final.gds $handoff_dir/$design.gds
    file copy -force $build_dir/final.def $handoff_dir/$design.def
    file copy -force $build_dir/pin_order.csv $handoff_dir/${design}_pin_order.csv

    # Netlists
    set physical_only {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach type {CORE_SPACER CORE_WELLTAP ENDCAP* COVER*} {
            if {[string match $type [$master getType]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    set physical_only [lsort -unique $physical_only]
    write_verilog -remove_cells $physical_only $handoff_dir/$design.v
    write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
    puts "handoff: plain netlist without [join $physical_only {, }]"

    # TopMetal1 contents
    # The abstract leaves TopMetal1 open between the supply pins, so a signal
    # wire or a strap outside the pins on that layer stops the run.
    set top_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set stray 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            set pin_boxes {}
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        if {[[$box getTechLayer] getName] eq $supply_layer} {
                            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
                        continue
                    }
                    set inside 0
                    foreach pin $pin_boxes {
                        lassign $pin x0 y0 x1 y1
                        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                            set inside 1
                            break
                        }
                    }
                    if {!$inside} {
                        incr stray
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] >= $top_level} {
                incr stray
            }
        }
    }
    if {$stray} {
        error "handoff: $stray shapes on $supply_layer outside the supply pins"
    }

    # Abstract
    # The TopMetal1 obstruction is taken out, since it would cover the supply
    # pins on which the chip's grid lands.
    set abstract $work_dir/abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set source [open $abstract]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set section ""
    set dropped 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            OBS {
                set section obstruction
            }
            LAYER {
                if {$section in {obstruction dropped}} {
                    set section [expr {[lindex $words 1] eq $supply_layer ? "dropped" : "obstruction"}]
                }
            }
            END {
                set section ""
            }
        }
        if {$section eq "dropped"} {
            incr dropped
        } else {
            lappend kept $line
        }
    }
    if {!$dropped} {
        error "handoff: the abstract has no $supply_layer obstruction to take out"
    }
    set target [open $handoff_dir/$design.lef w]
    puts -nonewline $target [join $kept \n]
    close $target

    # Parasitics
    prepare_extraction
    foreach corner $corner_names {
        set rules $rc_rules
        if {[info exists rule_set($corner)]} {
            set rules $work_dir/rules_$corner.txt
            write_corner_rules $rule_set($corner) $rules
        }
        extract_parasitics -ext_model_file $rules
        write_spef [spef_file $corner]
        if {$rc_scale($corner) != 1} {
            write_scaled_spef [spef_file $corner] [list [spef_file $corner] $rc_scale($corner)]
        }
    }

    # Constraints of the timing views
    # The driving cell is left out, since the timing model counts it into
    # every arc.
    foreach mode $mode_names {
        set source [open $mode_sdc($mode)]
        set text [read $source]
        close $source
        set target [open $work_dir/${mode}_model.sdc w]
        puts -nonewline $target [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
        close $target
    }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC finds each clock's mean arrival with a helper script of the build
# machine. The hand-off copies name the register nearest that mean at the
# slow and fast corners as reference pin instead.
if {$view eq "constraints"} {
    read_db $build_dir/final.odb
    read_libraries slow
    read_libraries fast
    set ::clock_tree_built 1
    read_sdc -mode func $mode_sdc(func)
    foreach corner {slow fast} {
        define_scene $corner -mode func -liberty $lib_files($corner)
        read_spef -corner $corner [spef_file $corner]
    }
    set_propagated_clock [all_clocks]

    # Reference pins
    set reference {}
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            error "handoff: no reference pin for [get_name $clock]"
        }
        set pin [get_full_name [lindex $words $index+1]]
        dict set reference [get_name $clock] \
            "-clock [get_name $clock] -reference_pin \[get_pins {[string map {\[ \\\[ \] \\\]} $pin]}\]"
        puts "handoff: [get_name $clock] referenced to $pin"
    }

    # Hand-off copies
    foreach mode $mode_names {
        set source [open $mode_sdc($mode)]
        set lines [split [read $source] \n]
        close $source
        set name [file tail $mode_sdc($mode)]
        set arrival {}
        set kept {}
        foreach line $lines {
            if {[regexp {^# (\S+)(\s+.*)$} $line -> file_name title] && $file_name eq $name} {
                lappend kept "# ${design}_$mode.sdc$title"
                continue
            }
            if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
                lappend kept "# Each port delay counts from the clock's mean arrival at the registers."
                lappend kept "# The flow finds that arrival with a helper script of the build machine."
                lappend kept "# This copy names the register nearest it at the slow and fast corners"
                lappend kept "# of the routed layout as reference pin instead."
                continue
            }
            if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
                dict set arrival "{*}\$$variable" [dict get $reference $clock]
                continue
            }
            lappend kept [string map $arrival $line]
        }
        set text [join $kept \n]
        if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/} $text found]} {
            error "handoff: '$found' is left in the $mode constraints"
        }
        set target [open $handoff_dir/${design}_$mode.sdc w]
        puts -nonewline $target $text
        close $target
    }
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
# One corner and one mode a session, since with several corners loaded every
# view takes the slow corner's clock-to-output.
if {$view eq "timing"} {
    set mode $env(HANDOFF_MODE)
    if {$mode ni $mode_names} {
        error "handoff: HANDOFF_MODE must be one of $mode_names, not '$mode'"
    }
    set corner $env(HANDOFF_CORNER)
    if {$corner ni $corner_names} {
        error "handoff: HANDOFF_CORNER must be one of $corner_names, not '$corner'"
    }

    read_db $build_dir/final.odb
    read_libraries $corner
    set ::clock_tree_built 1
    read_sdc $work_dir/${mode}_model.sdc
    read_spef [spef_file $corner]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name [view_name $mode $corner] -cell_name $design \
        [liberty_file $mode $corner]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
if {$view eq "check"} {
    package require json

    set failed {}
    proc verdict {name faults} {
        if {![llength $faults]} {
            puts "handoff: $name passed"
            return
        }
        puts "handoff: $name FAILED"
        foreach fault [lrange $faults 0 19] {
            puts "  $fault"
        }
        if {[llength $faults] > 20} {
            puts "  and [expr {[llength $faults] - 20}] more"
        }
        lappend ::failed $name
    }

    # Output of a command, with its error if it fails
    proc captured {command} {
        sta::redirect_string_begin
        set status [catch {uplevel #0 $command} message]
        set output [sta::redirect_string_end]
        if {$status} {
            append output "\nError: [regsub {^Error: } $message {}]"
        }
        return $output
    }

    proc alerts {output} {
        lmap line [split $output \n] {
            if {![regexp -nocase {warning|error} $line]} {
                continue
            }
            string trim $line
        }
    }

    # RTL ports
    set file_list [expr {[info exists env(FILE_LIST)] ? $env(FILE_LIST) : "rtl/files.f"}]
    set source [open [file join $root $file_list]]
    set rtl_files [regexp -inline -all {\S+} [regsub -all -line {(#|//).*$} [read $source] ""]]
    close $source
    set rtl_files [lmap file $rtl_files {file join $root $file}]
    set ports_json $work_dir/rtl_ports.json
    exec yosys -q -p "read_verilog -sv -lib [join $rtl_files]; write_json $ports_json" \
        >& $work_dir/rtl_ports.log
    set source [open $ports_json]
    set modules [dict get [json::json2dict [read $source]] modules]
    close $source
    set rtl_ports {}
    dict for {name port} [dict get $modules $design ports] {
        set width [llength [dict get $port bits]]
        set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
        if {$width == 1 && $offset == 0} {
            dict set rtl_ports $name [dict get $port direction]
            continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            dict set rtl_ports "$name\[[expr {$offset + $bit}]\]" [dict get $port direction]
        }
    }
    puts "handoff: $design has [dict size $rtl_ports] port bits in the RTL"

    # Pin order
    set source [open $handoff_dir/${design}_pin_order.csv]
    set pin_layer {}
    foreach line [lrange [split [string trim [read $source]] \n] 1 end] {
        lassign [split $line ,] port edge layer
        dict set pin_layer $port $layer
    }
    close $source

    # GDS and DEF
    foreach kind {gds def} {
        set faults {}
        if {[catch {exec cmp -s $build_dir/final.$kind $handoff_dir/$design.$kind}]} {
            lappend faults "$design.$kind differs from the level's final.$kind"
        }
        verdict "[string toupper $kind] copy" $faults
    }

    # Abstract
    set source [open $handoff_dir/$design.lef]
    set lines [split [read $source] \n]
    close $source
    set macro ""
    set size {}
    set pins {}
    set obstructions {}
    set section ""
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set macro [lindex $words 1]
            }
            SIZE {
                set size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set pin [lindex $words 1]
                set section pin
                dict set pins $pin {direction "" use "" layers {}}
            }
            DIRECTION {
                dict set pins $pin direction [lindex $words 1]
            }
            USE {
                dict set pins $pin use [lindex $words 1]
            }
            OBS {
                set section obstruction
            }
            LAYER {
                set layer [lindex $words 1]
                if {$section eq "pin" && $layer ni [dict get $pins $pin layers]} {
                    dict set pins $pin layers [concat [dict get $pins $pin layers] $layer]
                }
                if {$section eq "obstruction"} {
                    dict lappend obstructions $layer
                }
            }
            RECT {
                if {$section eq "obstruction"} {
                    dict lappend obstructions $layer [lrange $words 1 4]
                }
            }
        }
    }

    set faults {}
    if {$macro ne $design} {
        lappend faults "macro is '$macro', not $design"
    }
    dict for {port direction} $rtl_ports {
        if {![dict exists $pins $port]} {
            lappend faults "port $port has no pin"
            continue
        }
        set pin [dict get $pins $port]
        if {[string tolower [dict get $pin direction]] ne $direction} {
            lappend faults "pin $port is [dict get $pin direction], the RTL has $direction"
        }
        if {[dict get $pin use] ni {SIGNAL CLOCK}} {
            lappend faults "pin $port has use [dict get $pin use]"
        }
        if {![dict exists $pin_layer $port]} {
            lappend faults "port $port is missing from the pin order"
        } elseif {[dict get $pin layers] ne [list [dict get $pin_layer $port]]} {
            lappend faults "pin $port is on [dict get $pin layers], the pin order has [dict get $pin_layer $port]"
        }
    }
    foreach {net use} [list $power_net POWER $ground_net GROUND] {
        if {![dict exists $pins $net]} {
            lappend faults "supply $net has no pin"
        } elseif {[dict get $pins $net use] ne $use || [dict get $pins $net layers] ne [list $supply_layer]} {
            lappend faults "supply $net is [dict get $pins $net use] on [dict get $pins $net layers]"
        }
    }
    dict for {name pin} $pins {
        if {![dict exists $rtl_ports $name] && $name ni [list $power_net $ground_net]} {
            lappend faults "pin $name is not a port of the RTL"
        }
    }
    dict for {port layer} $pin_layer {
        if {![dict exists $rtl_ports $port]} {
            lappend faults "pin order lists $port, which the RTL lacks"
        }
    }
    set blocked_layers [concat Metal1 $signal_layers]
    foreach layer $blocked_layers {
        set whole 0
        if {[dict exists $obstructions $layer]} {
            foreach rect [dict get $obstructions $layer] {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= 0 && $y0 <= 0 && $x1 >= [lindex $size 0] && $y1 >= [lindex $size 1]} {
                    set whole 1
                }
            }
        }
        if {!$whole} {
            lappend faults "$layer is not blocked over the whole outline"
        }
    }
    if {[dict exists $obstructions $supply_layer]} {
        lappend faults "$supply_layer carries an obstruction over the supply pins"
    }
    verdict "abstract pins and obstructions" $faults

    # Netlist
    read_libraries slow
    read_verilog $handoff_dir/$design.v
    link_design $design

    set faults {}
    set netlist_ports {}
    foreach port [get_ports *] {
        dict set netlist_ports [get_full_name $port] [get_property $port direction]
    }
    dict for {port direction} $rtl_ports {
        if {![dict exists $netlist_ports $port]} {
            lappend faults "port $port is missing"
        } elseif {[dict get $netlist_ports $port] ne $direction} {
            lappend faults "port $port is [dict get $netlist_ports $port], the RTL has $direction"
        }
    }
    dict for {port direction} $netlist_ports {
        if {![dict exists $rtl_ports $port]} {
            lappend faults "port $port is not a port of the RTL"
        }
    }
    verdict "netlist ports" $faults

    # Parasitics
    # Drivers without a load, such as the banks' unread port B outputs, have
    # no wire and are left out.
    foreach corner $corner_names {
        set faults {}
        set source [open [spef_file $corner]]
        set head [read $source 2000]
        close $source
        if {![regexp -line "^\\*C_UNIT $rc_scale($corner) PF$" $head]} {
            lappend faults "capacitance unit is not $rc_scale($corner) PF"
        }
        lappend faults {*}[alerts [captured [list read_spef -name $corner [spef_file $corner]]]]
        set report [captured [list report_parasitic_annotation -name $corner -report_unannotated]]
        lappend faults {*}[alerts $report]
        set unloaded 0
        foreach line [split $report \n] {
            if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count] && $count} {
                lappend faults "$count drivers partially annotated"
            }
            set name [string trim $line]
            if {![string match " *" $line] || $name eq ""} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                lappend faults "driver $name is not in the netlist"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend faults "net [get_full_name $net] of driver $name has no parasitics"
            } else {
                incr unloaded
            }
        }
        puts "handoff: [file tail [spef_file $corner]] leaves out $unloaded drivers without a load"
        verdict "parasitics $corner" $faults
    }

    # Resistance in sum, in the order of the corners
    set faults {}
    foreach corner $corner_names {
        set source [open [spef_file $corner]]
        set section ""
        set ohms($corner) 0.0
        while {[gets $source line] >= 0} {
            if {[string index $line 0] eq "*"} {
                set section [lindex $line 0]
            } elseif {$section eq "*RES" && [llength $line] == 4} {
                set ohms($corner) [expr {$ohms($corner) + [lindex $line 3]}]
            }
        }
        close $source
    }
    puts [format "handoff: resistance in sum, fast %.4g, typ %.4g, slow %.4g ohm" $ohms(fast) $ohms(typ) $ohms(slow)]
    if {!($ohms(fast) < $ohms(typ) && $ohms(typ) < $ohms(slow))} {
        lappend faults "resistance does not rise from fast to typ to slow"
    }
    verdict "parasitics resistance order" $faults

    # Constraints
    set clock_ports {}
    foreach mode $mode_names {
        set faults {}
        set file_name $handoff_dir/${design}_$mode.sdc
        set source [open $file_name]
        set text [read $source]
        close $source
        if {[regexp -line {^\s*source\s.*$|^.*/opt/.*$} $text found]} {
            lappend faults "line left that needs the build machine: $found"
        }
        foreach {match pattern} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
            if {[llength [get_pins -quiet $pattern]] != 1} {
                lappend faults "reference pin $pattern does not name one pin"
            }
        }
        lappend faults {*}[alerts [captured [list read_sdc -mode $mode $file_name]]]
        set_mode $mode
        dict set clock_ports $mode {}
        foreach clock [all_clocks] {
            foreach source_pin [get_property $clock sources] {
                dict lappend clock_ports $mode [get_full_name $source_pin]
            }
        }
        verdict "constraints $mode" $faults
    }

    # Timing views
    # Clock-to-output is taken from the first entry of each table, at the
    # smallest input slew and load.
    proc clock_to_output {file_name} {
        set source [open $file_name]
        set lines [split [read $source] \n]
        close $source
        set found {}
        set pin ""
        set type ""
        set pending 0
        foreach line $lines {
            regexp {^\s*pin\("([^"]+)"\)} $line -> pin
            if {[regexp {^\s*timing\(\)} $line]} {
                set type ""
            }
            regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
            if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
                set pending [expr {$type in {rising_edge falling_edge}}]
            }
            if {$pending && [regexp {values\("([-+0-9.eE]+)} $line -> value]} {
                dict lappend found $pin $value
                set pending 0
            }
        }
        return [dict map {pin values} $found {
            list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
        }]
    }

    # Related clock pins of each pin's arcs, by timing type
    proc related_clocks {file_name} {
        set source [open $file_name]
        set lines [split [read $source] \n]
        close $source
        set found {}
        set pin ""
        set related ""
        foreach line $lines {
            regexp {^\s*pin\("([^"]+)"\)} $line -> pin
            if {[regexp {^\s*timing\(\)} $line]} {
                set related ""
            }
            regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
            if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
                dict lappend found [list $pin $type] $related
            }
        }
        return [dict map {key clocks} $found {lsort -unique $clocks}]
    }

    # OpenSTA maps each view it reads onto the cells of that name already
    # read, as another corner of them, and warns of every arc that those lack.
    # The shift views have setup and hold at scan_in, which the functional
    # views lack, so that warning is suppressed.
    suppress_msg 1111
    foreach mode $mode_names {
        foreach corner $corner_names {
            set faults {}
            set file_name [liberty_file $mode $corner]
            set library [view_name $mode $corner]
            if {[catch {read_liberty $file_name} message]} {
                verdict "timing view $mode $corner" [list "read_liberty: $message"]
                continue
            }
            set cell [get_lib_cells -quiet $library/$design]
            if {$cell eq ""} {
                verdict "timing view $mode $corner" [list "no cell $design in library $library"]
                continue
            }
            set lib_ports {}
            foreach pin [get_lib_pins -of_objects $cell] {
                if {![$pin is_bus]} {
                    dict set lib_ports [get_name $pin] $pin
                }
            }
            dict for {port direction} $rtl_ports {
                if {![dict exists $lib_ports $port]} {
                    lappend faults "port $port has no pin"
                    continue
                }
                set pin [dict get $lib_ports $port]
                if {[get_property $pin direction] ne $direction} {
                    lappend faults "pin $port is [get_property $pin direction], the RTL has $direction"
                }
                if {[get_property $pin is_clock] != ($port in [dict get $clock_ports $mode])} {
                    lappend faults "pin $port is_clock [get_property $pin is_clock]"
                }
            }
            dict for {name pin} $lib_ports {
                if {![dict exists $rtl_ports $name]} {
                    lappend faults "pin $name is not a port of the RTL"
                }
            }
            set delays($mode,$corner) [clock_to_output $file_name]
            dict for {port direction} $rtl_ports {
                if {$direction eq "output" && ![dict exists $delays($mode,$corner) $port]} {
                    lappend faults "output $port has no clock-to-output arc"
                }
            }

            # Scan chains
            # A chain needs setup and hold at its scan_in and clock-to-output
            # at its scan_out, all on one clock, since no chain mixes clocks.
            # The functional views hold scan_in at 0 and have no arc there.
            if {$mode eq "shift"} {
                set arcs [related_clocks $file_name]
                set chain_clocks {}
                foreach port [lsort -dictionary [dict keys $rtl_ports {scan_in\[*}]] {
                    set chain [string range $port 8 end-1]
                    set clocks {}
                    foreach {pin type} [list $port setup_rising $port hold_rising scan_out\[$chain\] rising_edge] {
                        set key [list $pin $type]
                        set related [expr {[dict exists $arcs $key] ? [dict get $arcs $key] : {}}]
                        if {![llength $related]} {
                            lappend faults "$pin has no $type arc"
                        } elseif {[llength $related] > 1} {
                            lappend faults "$pin has $type arcs on [join $related { and }]"
                        }
                        lappend clocks {*}$related
                    }
                    set clocks [lsort -unique $clocks]
                    if {[llength $clocks] > 1} {
                        lappend faults "chain $chain is timed on [join $clocks { and }]"
                    }
                    dict lappend chain_clocks $clocks $chain
                }
                if {![llength $faults]} {
                    set summary [lmap {clock chains} $chain_clocks {list $clock [join $chains ,]}]
                    puts "handoff: shift view $corner times the chains on [join $summary {, }]"
                }
            }
            verdict "timing view $mode $corner" $faults
        }
    }

    # Corner order
    foreach mode $mode_names {
        set faults {}
        if {[llength [array names delays $mode,*]] != [llength $corner_names]} {
            verdict "clock-to-output order $mode" [list "a $mode timing view is missing"]
            continue
        }
        foreach side {0 1} label {early late} {
            set worst {}
            foreach corner $corner_names {
                dict set worst $corner 0
            }
            foreach port [dict keys $delays($mode,slow)] {
                set missing 0
                foreach corner $corner_names {
                    if {![dict exists $delays($mode,$corner) $port]} {
                        set missing 1
                        continue
                    }
                    set value($corner) [lindex [dict get $delays($mode,$corner) $port] $side]
                    dict set worst $corner [expr {max([dict get $worst $corner], $value($corner))}]
                }
                if {$missing} {
                    lappend faults "$port lacks a clock-to-output arc in some view"
                } elseif {!($value(fast) < $value(typ) && $value(typ) < $value(slow))} {
                    lappend faults "$port $label clock-to-output fast $value(fast), typ $value(typ), slow $value(slow) ns"
                }
            }
            puts [format "handoff: longest %s %s clock-to-output, fast %.3f, typ %.3f, slow %.3f ns" $mode $label \
                [dict get $worst fast] [dict get $worst typ] [dict get $worst slow]]
        }
        verdict "clock-to-output order $mode" $faults
    }

    if {[llength $failed]} {
        error "handoff: [llength $failed] checks failed: [join $failed {, }]"
    }
    puts "handoff: every check passed"
}
