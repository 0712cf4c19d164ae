source [file join [file dirname [info script]] settings.tcl]

read_kit_views
read_def $::env(FLOW_PICTURE_DEF)

# Cells, macros and pins, without the power grid
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $picture_width {*}$hidden $::env(FLOW_PICTURE)
