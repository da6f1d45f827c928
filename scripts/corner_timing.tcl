# ---------------------------------------------------------------------------
# corner_timing.tcl  Routed timing on the hand-off corner parasitics
# ---------------------------------------------------------------------------
# Times the routed layout of the level in BUILD_DIR with the Liberty that
# sign-off reads and the hand-off's slow and fast parasitics, which carry the
# kit's corner resistance as well as its capacitance. Sign-off's own corner
# parasitics keep nominal resistance. Fails on a negative worst setup or hold
# slack in any scene, or on a missing file.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

foreach corner {slow fast} {
    set spef($corner) $build_dir/handoff/${design}_$cell_corner($corner).spef
    if {![file readable $spef($corner)]} {
        error "corner_timing: cannot read $spef($corner)"
    }
}

read_db $build_dir/final.odb
time_stage 1 signoff_lib_files
foreach scene $scenes {
    read_spef -corner $scene $spef([lindex [split $scene _] 1])
}

# Worst slack of each scene, max for setup and min for hold
set slacks [report_scenes corner_timing: $build_dir/handoff_work/corner_timing.rpt]
set missed {}
dict for {scene delays} $slacks {
    dict for {delay slack} $delays {
        if {$slack < 0} {
            lappend missed "$delay in $scene"
        }
    }
}
if {[llength $missed]} {
    error "corner_timing: negative slack, [join $missed {, }]"
}
