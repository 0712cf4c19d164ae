source [file join [file dirname [info script]] settings.tcl]

set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
open_stage $::env(FLOW_RESULTS)/6_cts.odb {slow fast} {func shift}
keep_prop_room
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment

# Overflow stops the stage. The router writes its report only when it has
# markers, so an old one goes first.
file delete -force $reports/7_global_route_congestion.rpt
global_route -congestion_report_file $reports/7_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes' parasitics, at both corners
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_global_route_congestion.rpt
global_connect

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max > $reports/7_global_route_timing.rpt
report_tns -max >> $reports/7_global_route_timing.rpt
report_worst_slack -min >> $reports/7_global_route_timing.rpt
report_tns -min >> $reports/7_global_route_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} > $reports/7_global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} >> $reports/7_global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_global_route_electrical.rpt

save_stage 7_global_route
