source [file join [file dirname [info script]] settings.tcl]

read_kit_views
read_def $::env(FLOW_PICTURE_DEF)

# Cells, macros and pins, without the power grid
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8} {
    lappend hidden -display_option [list Layers/$layer false]
}
set area {}

# New cells alone
# The viewer cannot highlight without its window, so for a picture of a
# change's new cells every other standard cell is taken out of this session
# (nothing is written back), the wiring is hidden, and the picture shows the
# cells' area with 20 um around it.
if {[info exists ::env(FLOW_PICTURE_CELLS)]} {
    set block [ord::get_db_block]
    set bounds {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set kept 0
        foreach pattern $::env(FLOW_PICTURE_CELLS) {
            if {[string match $pattern $name]} {
                set kept 1
            }
        }
        if {!$kept} {
            odb::dbInst_destroy $inst
            continue
        }
        set box [$inst getBBox]
        lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $bounds]} {
        error "no cell matches $::env(FLOW_PICTURE_CELLS)"
    }
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 0}]] - 20 * $units)}]
    set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 1}]] - 20 * $units)}]
    set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 2}]] + 20 * $units)}]
    set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 3}]] + 20 * $units)}]
    set area [list -area [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]]
    foreach layer {M3 M4 M9} {
        lappend hidden -display_option [list Layers/$layer false]
    }
    puts "Picture: [llength $bounds] cells, area [lindex $area 1] um"
}

save_image -width $picture_width {*}$area {*}$hidden $::env(FLOW_PICTURE)
