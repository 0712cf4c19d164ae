source [file join [file dirname [info script]] settings.tcl]

# Scan shift with clk_ring moved against clk_core, then capture, one corner a
# session
set corner $::env(FLOW_CORNER)
set results $::env(FLOW_RESULTS)
set offsets $::env(FLOW_SHIFT_OFFSETS)
set report_file $::env(FLOW_REPORTS)/9_shift_phase_$corner.rpt

set ::clock_tree_built 1
open_stage $results/final.odb $corner
read_spef $results/final.spef

# Endpoint kinds that a path could end at. Any other kind found is listed
# after them.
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

# Rows of kind, setup count and worst, hold count and worst
proc kind_rows {from to} {
    global listed_kinds
    set setup_ends [endpoint_summary $from $to max]
    set hold_ends [endpoint_summary $from $to min]
    set kinds $listed_kinds
    foreach kind [concat [dict keys $setup_ends] [dict keys $hold_ends]] {
        if {$kind ni $kinds} {
            lappend kinds $kind
        }
    }
    set rows {}
    foreach kind $kinds {
        set row [list $kind]
        foreach ends [list $setup_ends $hold_ends] {
            if {[dict exists $ends $kind]} {
                lappend row {*}[dict get $ends $kind]
            } else {
                lappend row 0 ""
            }
        }
        lappend rows $row
    }
    return $rows
}

proc slack_text {slack} {
    if {$slack == ""} {
        return "-"
    }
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
        foreach row [kind_rows $from $to] {
            lassign $row kind setup_count setup_worst hold_count hold_worst
            append details [format "%-9s %-9s %-16s %7s %10s %7s %10s\n" $from $to $kind \
                $setup_count [slack_text $setup_worst] $hold_count [slack_text $hold_worst]]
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

# Capture
# The tester pulses one clock alone while the other stays low, with
# scan_mode high and scan_en low. The shift constraints serve with scan_en
# set to 0, since capture keeps their clocks, derates and port budgets. Only
# the paths from the pulsed clock to itself are timed, ports included. The
# clock left low launches nothing, so its paths into the pulsed domain carry
# data that stands still since the last shift, and its own registers capture
# nothing. Both kinds are counted and not timed. SI stays in the table,
# because the scan flop's check arc without a condition still times it.
set capture_period $::env(FLOW_CAPTURE_PERIOD)
set report_file $::env(FLOW_REPORTS)/9_capture_$corner.rpt

set_clock_latency -source 0 [get_clocks clk_ring]
set_case_analysis 0 [get_ports scan_en]

# A period other than the tester's 10 ns defines both clocks anew
foreach clock {clk_core clk_ring} {
    if {[get_property [get_clocks $clock] period] != $capture_period} {
        create_clock -name $clock -period $capture_period [get_ports $clock]
    }
}

set report [open $report_file w]
puts $report "Scan capture at $corner, one clock pulsed alone at $capture_period ps, scan_mode high, scan_en low"
puts $report "Layout $results, constraints $::env(FLOW_SDC) with scan_en at 0"
puts $report ""
puts $report [format "%-9s %-16s %7s %10s %7s %10s" pulsed endpoint setup_n setup_ps hold_n hold_ps]

set failures {}
set untimed {}
set details {}
foreach {clock other} {clk_core clk_ring clk_ring clk_core} {
    set setup_total 0
    set hold_total 0
    set setup_low 1e30
    set hold_low 1e30
    foreach row [kind_rows $clock $clock] {
        lassign $row kind setup_count setup_worst hold_count hold_worst
        puts $report [format "%-9s %-16s %7s %10s %7s %10s" $clock $kind \
            $setup_count [slack_text $setup_worst] $hold_count [slack_text $hold_worst]]
        incr setup_total $setup_count
        incr hold_total $hold_count
        if {$setup_count > 0} {
            set setup_low [expr {min($setup_low, $setup_worst)}]
        }
        if {$hold_count > 0} {
            set hold_low [expr {min($hold_low, $hold_worst)}]
        }
    }
    puts $report [format "%-9s %-16s %7s %10s %7s %10s" $clock all \
        $setup_total [slack_text $setup_low] $hold_total [slack_text $hold_low]]
    foreach check {setup hold} count [list $setup_total $hold_total] slack [list $setup_low $hold_low] {
        if {$count == 0} {
            lappend failures "no $check path on $clock"
        } elseif {$slack < 0} {
            lappend failures "$check slack [format %.1f $slack] ps on $clock"
        }
    }

    foreach {from to} [list $other $clock $clock $other] {
        set count 0
        foreach row [kind_rows $from $to] {
            incr count [lindex $row 1]
        }
        lappend untimed [list $clock $from $to $count]
    }

    foreach delay {max min} {
        with_output_to_variable worst_path {report_checks -path_delay $delay -from [get_clocks $clock] \
            -to [get_clocks $clock] -fields {slew cap}}
        append details "\n$worst_path"
    }
}

puts $report ""
puts $report "Not timed: the clock left low launches nothing and captures nothing"
puts $report [format "%-9s %-9s %-9s %9s" pulsed from to endpoints]
foreach row $untimed {
    puts $report [format "%-9s %-9s %-9s %9s" {*}$row]
}

# scan_en and scan_mode arrivals
# Both lose their case analysis and get an input delay of 0 on clk_core, so
# every arrival counts from the pin, with the input driver. The clocks share
# one waveform, so a ring flop's SE is timed against clk_ring's edge as well.
# Hold and setup slack at SE then give how long after a clock edge at the
# pins scan_en may change, earliest and latest.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock clk_core [get_ports {scan_en scan_mode}]

proc arrival_summary {pins} {
    set summary [dict create count 0 missing {} earliest 1e30 latest -1e30 setup 1e30 hold 1e30]
    foreach pin $pins {
        dict incr summary count
        set early [get_property $pin arrival_min]
        set late [get_property $pin arrival_max]
        if {abs($early) > 1e20 || abs($late) > 1e20} {
            dict lappend summary missing [get_full_name $pin]
            continue
        }
        if {$early < [dict get $summary earliest]} {
            dict set summary earliest $early
            dict set summary earliest_pin [get_full_name $pin]
        }
        if {$late > [dict get $summary latest]} {
            dict set summary latest $late
            dict set summary latest_pin [get_full_name $pin]
        }
        dict set summary setup [expr {min([dict get $summary setup], [get_property $pin slack_max])}]
        dict set summary hold [expr {min([dict get $summary hold], [get_property $pin slack_min])}]
    }
    return $summary
}

set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set groups {}
set grouped 0
foreach clock {clk_core clk_ring} {
    set flops [get_cells -filter "ref_name =~ SDFH*" [all_registers -clock $clock -edge_triggered -cells]]
    incr grouped [llength $flops]
    lappend groups [list scan_en "$clock flops" [get_pins -of_objects $flops -filter "name == SE"]]
}
lappend groups [list scan_mode "clock gates" \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]]
if {$grouped != [llength $scan_flops]} {
    lappend failures "[expr {[llength $scan_flops] - $grouped}] scan flops on neither clock"
}

puts $report ""
puts $report "Arrivals at SE from an input delay of 0 ps at the pin, and when scan_en may change after a clock edge"
puts $report [format "%-9s %-14s %6s %11s %11s %14s %14s" from to pins earliest_ps latest_ps change_from_ps change_to_ps]
set pin_lines {}
foreach group $groups {
    lassign $group port registers pins
    set summary [arrival_summary $pins]
    set count [dict get $summary count]
    set missing [dict get $summary missing]
    if {$count == 0} {
        lappend failures "no SE pin on $registers"
        continue
    }
    if {[llength $missing] > 0} {
        lappend failures "[llength $missing] SE pins of $registers without an arrival from $port, such as [lindex $missing 0]"
        continue
    }
    set change_from -
    set change_to -
    if {$port == "scan_en"} {
        set change_from [expr {-[dict get $summary hold]}]
        set change_to [dict get $summary setup]
        if {$change_from > $capture_period / 2.0 || $change_to < $capture_period / 2.0} {
            lappend failures "scan_en may change [format %.1f $change_from] to [format %.1f $change_to] ps after an edge at $registers, not midway"
        }
        set change_from [format %.1f $change_from]
        set change_to [format %.1f $change_to]
    }
    puts $report [format "%-9s %-14s %6s %11.1f %11.1f %14s %14s" $port $registers $count \
        [dict get $summary earliest] [dict get $summary latest] $change_from $change_to]
    append pin_lines "$port at $registers, earliest [dict get $summary earliest_pin], latest [dict get $summary latest_pin]\n"
}
puts $report ""
puts -nonewline $report $pin_lines
puts $report $details

if {[llength $failures] == 0} {
    puts $report "capture $corner: PASS"
} else {
    puts $report "capture $corner: FAIL ([join $failures {, }])"
}
close $report
