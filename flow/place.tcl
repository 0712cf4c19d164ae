source [file join [file dirname [info script]] settings.tcl]

set step $::env(FLOW_PLACE_STEP)
set reports $::env(FLOW_REPORTS)

if {$step == "global"} {
    open_stage $::env(FLOW_RESULTS)/2_scan_swap.odb
} else {
    open_stage $::env(FLOW_RESULTS)/4_scan_stitch.odb
}
keep_prop_room
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
check_endpoints

if {$step == "global"} {
    global_placement -timing_driven -routability_driven -density $place_density
    estimate_parasitics -placement
    report_worst_slack -max
    save_stage 3_global_place
    exit
}

# Repair and detailed placement, after the chains are stitched
# A density cap is for global placement alone. The legalizer takes it for a
# hard blockage over the fixed cells beneath it, so it goes here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Every port that switches gets a buffer of its own. Clock inputs and the
# scan controls, held constant by case analysis, get none.
buffer_ports -inputs -outputs

# Later repair may rebuffer a port's own net and leave the port on logic,
# so each buffered port's net is kept as it is from here on.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set cells [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
    if {[llength [$net getITerms]] == 1 && [string match BUF* [lindex $cells 0]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
report_worst_slack -max

# Revision tie cells
# The tie cell that a revision bit leaves open goes beside the one in use,
# so that a metal change swaps them over a short wire. Both are kept from
# repair, like the spare cells.
set revision_pairs [revision_ties]
dict for {bit pair} $revision_pairs {
    dict for {value inst} $pair {
        $inst setDoNotTouch 1
    }
}
dict for {bit pair} $revision_pairs {
    set high [dict get $pair high]
    set low [dict get $pair low]
    if {[tie_in_use $high]} {
        lassign [list $high $low] used open
    } else {
        lassign [list $low $high] used open
    }
    set box [$used getBBox]
    $open setLocation [$box xMax] [$box yMin]
}

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
dict for {bit pair} $revision_pairs {
    set high [[dict get $pair high] getBBox]
    set low [[dict get $pair low] getBBox]
    set apart [expr {abs([$high xMin] - [$low xMin]) + abs([$high yMin] - [$low yMin])}]
    if {$apart > 5 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        error "revision bit $bit has its tie cells [ord::dbu_to_microns $apart] um apart"
    }
}
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Reports at the slow corner, func mode
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports/5_place_timing.rpt
report_tns -max >> $reports/5_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} > $reports/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt

save_stage 5_place
write_def $::env(FLOW_RESULTS)/5_place.def
write_verilog $::env(FLOW_RESULTS)/5_place.v

# Congestion estimate from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt
