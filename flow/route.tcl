source [file join [file dirname [info script]] settings.tcl]

set reports $::env(FLOW_REPORTS)
set results $::env(FLOW_RESULTS)
set ::clock_tree_built 1
open_stage $results/7_global_route.odb {slow fast} {func shift}
keep_prop_room

detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1

# Repair on extracted wires. Port paths lose up to 13 ps of hold between the
# global-route estimate and extraction, at the fast corner. The router then
# runs once more, since extraction drops its patches.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/8_route_antennas.rpt

# Fill every gap in the rows
filler_placement $filler_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The routed database, DEF and SPEF, the start of the mend and of the
# revisions. The database and DEF are written before extraction, which drops
# the router's patches.
save_stage 8_route
write_def $results/8_route.def
report_design_area
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/8_route.spef
