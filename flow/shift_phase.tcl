source [file join [file dirname [info script]] settings.tcl]

# Scan shift with clk_ring moved against clk_core, one corner a session
set corner $::env(FLOW_CORNER)
set results $::env(FLOW_RESULTS)
set offsets $::env(FLOW_SHIFT_OFFSETS)
set report_file $::env(FLOW_REPORTS)/9_shift_phase_$corner.rpt

set ::clock_tree_built 1
open_stage $results/final.odb $corner
read_spef $results/final.spef

# Endpoint kinds that a path between the clocks could end at. Any other kind
# found is listed after them.
set listed_kinds {
    {scan flop D} {scan flop SI} {scan flop SE} {clock gate ENA} {clock gate SE} {SRAM input} {output port}
}

proc endpoint_kind {pin} {
    global macro_masters
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set master [get_property [$pin instance] ref_name]
    set name [get_property $pin name]
    if {[string match SDFH* $master]} {
        return "scan flop $name"
    }
    if {[string match ICG* $master]} {
        return "clock gate $name"
    }
    if {$master in $macro_masters} {
        return "SRAM input"
    }
    return "$master $name"
}

# Count and worst slack of each kind of endpoint, for one direction and check
proc endpoint_summary {from to delay} {
    set summary {}
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set kind [endpoint_kind [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict exists $summary $kind]} {
            lassign [dict get $summary $kind] count worst
            dict set summary $kind [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set summary $kind [list 1 $slack]
        }
    }
    return $summary
}

proc slack_text {slack} {
    if {$slack > 1e20} {
        return "none"
    }
    return [format %.1f $slack]
}

set report [open $report_file w]
puts $report "Scan shift at $corner, clk_ring source latency against clk_core"
puts $report "Layout $results, constraints $::env(FLOW_SDC)"
puts $report ""
puts $report [format "%-10s %12s %12s" offset_ps setup_ps hold_ps]

set failures {}
set details {}
foreach offset $offsets {
    set_clock_latency -source $offset [get_clocks clk_ring]

    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts $report [format "%-10s %12s %12s" $offset [slack_text $setup] [slack_text $hold]]
    foreach {check slack} [list setup $setup hold $hold] {
        if {$slack > 1e20} {
            lappend failures "no $check path at $offset ps"
        } elseif {$slack < 0} {
            lappend failures "$check slack [format %.1f $slack] ps at $offset ps"
        }
    }

    # Paths between the clocks by endpoint kind
    append details "\nPaths between the clocks, clk_ring at $offset ps\n"
    append details [format "%-9s %-9s %-16s %7s %10s %7s %10s\n" from to endpoint \
        setup_n setup_ps hold_n hold_ps]
    foreach {from to} {clk_core clk_ring clk_ring clk_core} {
        set setup_ends [endpoint_summary $from $to max]
        set hold_ends [endpoint_summary $from $to min]
        set kinds $listed_kinds
        foreach kind [concat [dict keys $setup_ends] [dict keys $hold_ends]] {
            if {$kind ni $kinds} {
                lappend kinds $kind
            }
        }
        foreach kind $kinds {
            set row [list $from $to $kind]
            foreach ends [list $setup_ends $hold_ends] {
                if {[dict exists $ends $kind]} {
                    lassign [dict get $ends $kind] count worst
                    lappend row $count [format %.1f $worst]
                } else {
                    lappend row 0 -
                }
            }
            append details [format "%-9s %-9s %-16s %7s %10s %7s %10s\n" {*}$row]
        }
    }

    # Worst hold path at this offset
    with_output_to_variable worst_path {report_checks -path_delay min -group_path_count 1 -fields {slew cap}}
    append details "\n$worst_path"
}
puts $report $details

if {[llength $failures] == 0} {
    puts $report "shift phase $corner: PASS"
} else {
    puts $report "shift phase $corner: FAIL ([join $failures {, }])"
}
close $report
