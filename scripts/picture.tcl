# ---------------------------------------------------------------------------
# picture.tcl  Small picture of a placed or routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
read_def $env(DEF_FILE)

# Supply straps are hidden, so that the cells and macros show.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(IMAGE_FILE)

if {![file exists $env(IMAGE_FILE)]} {
    error "picture: no image written to $env(IMAGE_FILE)"
}
