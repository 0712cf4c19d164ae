source [file join [file dirname [info script]] settings.tcl]

set reports $::env(FLOW_REPORTS)
open_stage $::env(FLOW_RESULTS)/5_place.odb {slow fast} {func shift}
keep_prop_room
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, balanced
# apart from the registers. They are taken off here and hung on the register
# tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    set pin [$inst findITerm $sram_clock_pin]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}
puts "Clock tree: [dict size $sram_clocks] SRAM clock pins taken off"

keep_spare_flops 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -no_gate_clones
puts "Clock tree: [keep_spare_flops 1] spare flops kept again"

# Leaf buffers of a clock, not behind a clock gate
proc leaf_buffers {source_net} {
    set leaves {}
    set frontier [list $source_net]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set drives_flops 0
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    set drives_flops 1
                }
            }
            if {$drives_flops} {
                lappend leaves $inst
            } else {
                lappend frontier $output
            }
        }
    }
    return $leaves
}

proc pin_center {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ring clock latency up to the core's
# In scan shift both clocks come from the tester in phase, and the bridge's
# paths between the domains are timed as one clock. The ring's small tree gets
# a chain of buffers at its root until its mean arrival meets the core's.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core slow]
set ring_port [$block findBTerm clk_ring]
lassign [pin_center [lindex [$ring_port getBPins] 0]] x y
set ring_delay_location [list [ord::dbu_to_microns $x] \
    [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 2.0}]]
set ring_delays 0
while {[mean_clock_arrival clk_ring slow] < $core_arrival - $ring_latency_tolerance} {
    if {$ring_delays >= 20} {
        error "clk_ring still arrives early after $ring_delays delay buffers"
    }
    insert_buffer -net [[$ring_port getNet] getName] -buffer_cell $ring_delay_buffer \
        -buffer_name clock_ring_delay -net_name clock_ring_delay -location $ring_delay_location
    estimate_parasitics -placement
    incr ring_delays
}
puts [format "Clock tree: %d delay buffers on clk_ring, mean arrival %.1f ps against %.1f on clk_core" \
    $ring_delays [mean_clock_arrival clk_ring slow] $core_arrival]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own at its clock pin. The buffer is tried on
# the input of the nearest leaf buffer and on the levels above it, and stays
# where the SRAM's clock arrives nearest the registers' mean arrival at the
# slow corner. The arrival read back is the late one, so the mean gets the
# 5% late derate too.
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk_core slow] * 1.05}]
set sram_buffer_master [$db findMaster $sram_clock_buffer]
foreach {inst old_net} $sram_clocks {
    if {[llength [$old_net getBTerms]] == 0} {
        error "SRAM [$inst getName] was not clocked straight from a port"
    }
    set pin [$inst findITerm $sram_clock_pin]
    lassign [pin_center $pin] x y
    set nearest ""
    set best 0
    foreach leaf [leaf_buffers $old_net] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest == "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest == ""} {
        error "no leaf buffer on [$old_net getName] for [$inst getName]"
    }

    set name [string map {. _ \\ {} [ _ ] {}} [$inst getName]]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $sram_buffer_master clock_${name}_buffer]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set candidate [[$nearest findITerm A] getNet]
    set chosen ""
    set chosen_offset 0
    for {set level 0} {$level < $sram_clock_levels && $candidate != $old_net} {incr level} {
        [$buffer findITerm A] connect $candidate
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
        set offset [expr {$arrival - $target}]
        puts [format "Clock tree: %s from %s arrives %+.1f ps from the registers" \
            [$inst getName] [$candidate getName] $offset]
        if {$chosen == "" || abs($offset) < abs($chosen_offset)} {
            set chosen $candidate
            set chosen_offset $offset
        }
        [$buffer findITerm A] disconnect
        set candidate [[[driver_of $candidate] getInst] findITerm A]
        set candidate [$candidate getNet]
    }
    [$buffer findITerm A] connect $chosen
    puts [format "Clock tree: %s on %s, %+.1f ps" [$inst getName] [$chosen getName] $chosen_offset]
}
detailed_placement
global_connect

# Constraints again, now with the tree's latencies
read_constraints
set_mode shift
read_constraints shift
set_mode func
estimate_parasitics -placement

# Clocks that got no tree
foreach clock {clk_core clk_ring} {
    set net [[$block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            error "$clock drives register [[$iterm getInst] getName] with no tree"
        }
    }
}

report_clock_latency > $reports/6_cts_clock.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner >> $reports/6_cts_clock.rpt
}
report_worst_slack -max
report_worst_slack -min

# Repair in both modes at both corners
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency >> $reports/6_cts_clock.rpt
foreach corner {slow fast} {
    report_clock_skew -scenes $corner >> $reports/6_cts_clock.rpt
}
report_design_area
report_worst_slack -max > $reports/6_cts_timing.rpt
report_tns -max >> $reports/6_cts_timing.rpt
report_worst_slack -min >> $reports/6_cts_timing.rpt
report_tns -min >> $reports/6_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} > $reports/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} >> $reports/6_cts_paths.rpt

save_stage 6_cts
