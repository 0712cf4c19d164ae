source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)
read_kit_views
read_kit_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_constraints
set_dont_use $dont_use_cells

# Every cell must have a timing view
set block [ord::get_db_block]
set unmapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[get_lib_cells -quiet */$master] == ""} {
        lappend unmapped $master
    }
}
if {[llength $unmapped] > 0} {
    error "no Liberty cell for [lsort -unique $unmapped]"
}

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.1f um2)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: utilization at start %.1f%%" [expr {100.0 * $utilization}]]
if {$utilization > $max_start_utilization} {
    error [format "the netlist fills %.1f%% of the frozen core, more than %.1f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $max_start_utilization}]]
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]

# Rows and taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] spares.tcl]

set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: spare cells %.1f um2, utilization at start with them %.1f%%" $spare_area [expr {100.0 * $utilization}]]
if {$utilization > $max_start_utilization} {
    error [format "the netlist and spares fill %.1f%% of the frozen core, more than %.1f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $max_start_utilization}]]
}

report_design_area
save_stage 1_floorplan
write_def $::env(FLOW_RESULTS)/1_floorplan.def
