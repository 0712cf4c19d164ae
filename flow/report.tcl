source [file join [file dirname [info script]] settings.tcl]

# One mode and one corner a session, as sign-off times them
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set results $::env(FLOW_RESULTS)
set name $mode
if {[info exists ::env(FLOW_REPORT_NAME)]} {
    set name $::env(FLOW_REPORT_NAME)
}
set report $::env(FLOW_REPORTS)/9_timing_${name}_$corner.rpt

set ::clock_tree_built 1
open_stage $results/final.odb $corner
read_spef $results/final.spef

report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_clock_latency >> $report
set output [open $report a]
foreach clock {clk_core clk_ring} {
    puts $output [format "mean clock arrival %s %.1f" $clock [mean_clock_arrival $clock $corner]]
}
close $output
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} >> $report

# Paths named in the plan
if {$mode == "func"} {
    report_checks -path_delay min_max -through [get_pins {lane_detector.lane.loop_prop_q*/QN}] \
        -to [get_pins {lane_detector.lane.loop_prop_next_q*/D}] -fields {slew cap fanout} >> $report
    report_checks -path_delay min_max -from [get_ports re_tlast] -to [get_ports re_tready] \
        -fields {slew cap fanout} >> $report
}

# Paths between the clocks in shift, where both come from the tester in phase
if {$mode == "shift"} {
    foreach {from to} {clk_core clk_ring clk_ring clk_core} {
        report_checks -path_delay min_max -from [get_clocks $from] -to [get_clocks $to] \
            -fields {slew cap} >> $report
    }
}

# Clock pin slew
set worst_slew 0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
set output [open $report a]
puts $output [format "largest register clock slew %.1f ps at %s" $worst_slew $worst_pin]
close $output
