# ---------------------------------------------------------------------------
# pdn.tcl  Power grid of rails, straps and macro grids
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage 2_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# No TopMetal2 is drawn. That layer belongs to the chip, whose straps over the
# block must keep 5 um apart where one is wider than 5 um and they run side by
# side for over 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 straps
# Each turned bank has its VDD! stripes within 47 um of its pin edge and
# VDDARRAY! beyond 53 um, so every bank gets a pair of straps 24 um, 110 um
# and 180 um in from its pin edge. A pair over the middle of each channel
# feeds the channel's rows, which the banks cut off from the rest.
#
# Rough static drop below the TopMetal1 pins. Straps of each net stand at most
# 86 um apart, so a Metal1 rail (0.31 ohm/um) carrying 0.16 uA/um at a local
# 50 mW/mm2 drops 0.05 mV, and its via stack of about 23 ohm another 0.3 mV.
# A bank draws 4.8 mA (47.6 uW/MHz at 120 MHz) through about 60 stacks of
# 0.6 ohm, under 0.1 mV. Both stay far inside 3% (36 mV), which leaves the
# chip's own grid nearly the whole budget.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks [list [expr {double([[$inst getBBox] xMin]) / $dbu}] $inst]
    }
}
set banks [lsort -real -index 0 $banks]

set strap_centres {}
set previous {}
foreach entry $banks {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    set x0   [expr {double([$box xMin]) / $dbu}]
    set x1   [expr {double([$box xMax]) / $dbu}]
    if {[$inst getOrient] eq "R90"} {
        set pin_x $x1
        set inward -1
    } else {
        set pin_x $x0
        set inward 1
        if {$previous ne "" && [$previous getOrient] eq "R90"} {
            set west_x1 [expr {double([[$previous getBBox] xMax]) / $dbu}]
            lappend strap_centres [expr {($west_x1 + $x0) / 2.0}]
        }
    }
    foreach depth {24 110 180} {
        lappend strap_centres [expr {$pin_x + $inward * $depth}]
    }
    set previous $inst
}

# One pair a call, centred on its place
set pair_width [expr {2 * $strap_width_tm1 + $strap_gap_tm1}]
foreach centre [lsort -real $strap_centres] {
    set offset [expr {round(($centre - $core_x0 - $pair_width / 2.0) / 0.005) * 0.005}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 \
        -spacing $strap_gap_tm1 -pitch $core_width -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# Turned banks, whose Metal4 stripes run east-west under the TopMetal1 straps
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
    -halo $macro_halo
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

# The list memories' Metal4 stripes run north-south, so Metal5 straps cross
# them, VDD! lying in the lower 38 um and VDDARRAY! above 45 um. Metal5 is
# drawn only here, since over the rows it would run beside the rails and
# feed nothing.
define_pdn_grid -name lists -macro -cells $list_master -voltage_domains CORE \
    -halo $macro_halo
add_pdn_stripe -grid lists -layer Metal5 -width $strap_width_m5 -spacing $strap_gap_m5 \
    -pitch $list_strap_pitch -offset 4
add_pdn_connect -grid lists -layers {Metal4 Metal5}
add_pdn_connect -grid lists -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning -error_file $build_dir/3_pdn_$net.rpt
}

save_stage 3_pdn
