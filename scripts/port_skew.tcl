#!/bin/sh
# ---------------------------------------------------------------------------
# port_skew.tcl  Clock arrival at port registers against the mean
# ---------------------------------------------------------------------------
# The shell runs the next line in OpenROAD, and Tcl reads it as a comment. \
PORT_SKEW_INPUT=${1:-} exec openroad -no_splash -exit -threads 4 "$0"

source [file join [file dirname [info script]] .. flow settings.tcl]

# The limit is the larger of 2% of the period and 300 ps. Sign-off allows a
# block with macros 3% or 500 ps, so this bar is the tighter one.
set prefixes      {tdc_ cmd_ res_}
set skew_share    0.02
set skew_floor_ns 0.300

proc fail {message} {
    puts "port_skew: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# A level folder gives its last layout in flow order, final before the stage
# of the highest number. Of a stage's DEF and database, the DEF is taken
# unless it is older. The layout tool's own database is not readable here.
set input [expr {[info exists env(PORT_SKEW_INPUT)] && $env(PORT_SKEW_INPUT) ne "" ?
                 $env(PORT_SKEW_INPUT) : "$root/build/$level"}]
if {[file isdirectory $input]} {
    set stages {}
    foreach file [glob -nocomplain -directory $input *.def *.odb] {
        set stage [file rootname [file tail $file]]
        if {$stage eq "final"} {
            lappend stages [list 1000000 $stage]
        } elseif {[regexp {^(\d+)_[a-z_]+$} $stage -> number]} {
            lappend stages [list $number $stage]
        }
    }
    if {![llength $stages]} {
        fail "no layout in $input"
    }
    set stage [lindex [lsort -integer -decreasing -index 0 [lsort -unique $stages]] 0 1]
    set def $input/$stage.def
    set odb $input/$stage.odb
    if {[file exists $def] && (![file exists $odb] || [file mtime $def] >= [file mtime $odb])} {
        set layout $def
    } else {
        set layout $odb
    }
} else {
    set layout $input
}
if {![file readable $layout]} {
    fail "cannot read $layout"
}

if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $layout
} elseif {[catch {read_db $layout} message]} {
    fail "$layout is not readable here ($message), give its DEF"
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Corners, constraints and parasitics
# ---------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
read_sdc $sdc_file

# Extracted parasitics beside the layout are taken when present, one file a
# corner (NAME_slow.spef, NAME_fast.spef) or one for both (NAME.spef), and an
# estimate from placement otherwise.
set spef_root [file rootname $layout]
if {[file exists ${spef_root}_slow.spef] && [file exists ${spef_root}_fast.spef]} {
    read_spef -corner slow ${spef_root}_slow.spef
    read_spef -corner fast ${spef_root}_fast.spef
    set parasitics "from ${spef_root}_slow.spef and ${spef_root}_fast.spef"
} elseif {[file exists $spef_root.spef]} {
    read_spef -corner slow $spef_root.spef
    read_spef -corner fast $spef_root.spef
    set parasitics "from $spef_root.spef at both corners"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
puts "port_skew: $layout, $sdc_file, parasitics $parasitics"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Buffers and inverters between a clock net and its input port, through
# clock gates, or -1 where the net does not lead back to a port this way.
proc buffers_above {net} {
    set count 0
    while {$count < 100} {
        if {[llength [$net getBTerms]]} {
            return $count
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return -1
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master]} {
            incr count
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return -1
        }
        if {$net eq "NULL"} {
            return -1
        }
    }
    return -1
}

# Register clock pins of each clock, macros aside, and those that hang on
# the clock port with no buffer between
set untreed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers($name) {}
    set bare 0
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend registers($name) [list [$inst getName] $pin]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [buffers_above $net] < 1} {
            incr bare
        }
    }
    if {![llength $registers($name)]} {
        fail "clock $name reaches no register"
    }
    if {$bare} {
        puts "port_skew: clock $name has no tree, $bare of [llength $registers($name)] registers take it with no buffer from the port"
        incr untreed
    }
}
if {$untreed} {
    fail "no clock tree in $layout, and arrivals are not measured before the tree is built"
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# The rising arrival at each register clock pin, midway between early and
# late, in ns
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set edge  [lindex [$clock waveform] 0]
    set head  "($name ^) r "
    foreach corner {slow fast} {
        set times {}
        foreach register $registers($name) {
            lassign $register inst pin
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                fail "no rising arrival of $name at [get_full_name $pin] at the $corner corner"
            }
            set time [expr {($early + $late) / 2.0 - [sta::time_sta_ui $edge]}]
            dict set arrival($name,$corner) $inst $time
            lappend times $time
        }
        set mean($name,$corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set least($name,$corner) [tcl::mathfunc::min {*}$times]
        set most($name,$corner) [tcl::mathfunc::max {*}$times]
    }
}

puts ""
puts [format "%-8s %-6s %9s %9s %9s %9s %9s" clock corner registers "min ns" "mean ns" "max ns" "skew ns"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
        puts [format "%-8s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $name $corner \
            [llength $registers($name)] $least($name,$corner) $mean($name,$corner) \
            $most($name,$corner) [expr {$most($name,$corner) - $least($name,$corner)}]]
    }
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Registers whose D input is reached from an input port of the interface,
# and registers that reach one of its output ports
proc port_registers {prefix} {
    set found {}
    set inputs  [get_ports -quiet -filter "direction == input" ${prefix}*]
    set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $end endpoint]
            if {![get_property $pin is_port]} {
                dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $end startpoint]
            if {![get_property $pin is_port]} {
                dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
            }
        }
    }
    return [dict keys $found]
}

puts ""
puts [format "%-8s %-8s %-6s %9s %9s %9s  %-6s %s" interface clock corner registers "off ns" "limit ns" result "farthest register"]
set failures 0
foreach prefix $prefixes {
    set insts [port_registers $prefix]
    if {![llength $insts]} {
        fail "no register found on the paths of the $prefix ports"
    }
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set limit [expr {max($skew_share * [sta::time_sta_ui [$clock period]], $skew_floor_ns)}]
        foreach corner {slow fast} {
            set count 0
            set worst 0.0
            set farthest ""
            foreach inst $insts {
                if {![dict exists $arrival($name,$corner) $inst]} continue
                incr count
                set off [expr {[dict get $arrival($name,$corner) $inst] - $mean($name,$corner)}]
                if {$farthest eq "" || abs($off) > abs($worst)} {
                    set worst $off
                    set farthest $inst
                }
            }
            if {!$count} continue
            set result [expr {abs($worst) > $limit ? "FAIL" : "pass"}]
            if {$result eq "FAIL"} {
                incr failures
            }
            puts [format "%-8s %-8s %-6s %9d %+9.3f %9.3f  %-6s %s" $prefix $name $corner $count \
                $worst $limit $result [string map {\\ {}} $farthest]]
        }
    }
}
puts ""

if {$failures} {
    fail "$failures interface and corner pairs have a port register off the mean arrival by more than the limit"
}
puts "port_skew: PASS, every port register within the limit at both corners"
