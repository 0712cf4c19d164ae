source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
open_stage $::env(FLOW_BASE) {slow fast} {func shift}
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment

# Registers by their RTL name, without the cell's suffix
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the base database"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# The net behind a buffer of an input port
proc buffered_port {name} {
    global block
    foreach load [[[$block findBTerm $name] getNet] getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            return [pin_net [$load getInst] Y]
        }
    }
    error "port $name drives no buffer"
}

# Takes a register's D pin onto a new net, and returns its old net
proc take_data_pin {inst name} {
    global block new_nets
    set old [pin_net $inst D]
    set new [odb::dbNet_create $block $name]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $new
    dict set new_nets $new 1
    return [list $old $new]
}

# Fillers out, then the base cells as they are
remove_fillers
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status $inst [$inst getPlacementStatus]
}
global_route -start_incremental

# Clock leaves
# Port registers are the registers on a path from or to a data port. The
# limit's flops take the leaf nearest the register file that clocks none,
# so that their load moves no port register's arrival. The copies take the
# leaves of the loop gains that they are copied with.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set data_ports [get_ports -regexp {(re|slot|rpt|ring)_.*}]
set port_registers {}
foreach cell [concat [get_fanout -from $data_ports -endpoints_only -only_cells] \
                    [get_fanin -to $data_ports -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst != "NULL" && [[$inst getMaster] isSequential]} {
        dict set port_registers $inst 1
    }
}
puts "ECO: [dict size $port_registers] port registers"

proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}

# Register clock arrivals of the base at the slow corner
read_spef $::env(FLOW_BASE_SPEF)
set arrivals {}
dict for {scene pins} [::clock_arrival::sinks clk_core] {
    if {[string match *slow* $scene]} {
        set mean_arrival [::clock_arrival::mean $pins]
        dict for {pin time} $pins {
            dict set arrivals [$block findInst [get_full_name [$pin instance]]] $time
        }
    }
}
if {[dict size $arrivals] == 0} {
    error "no clock arrivals at the slow corner"
}

# The limit's flops are reset through the scan bypass, so in shift they are
# port registers themselves. Of the leaves within reach that clock no port
# register, they take the earliest, since their load only delays it.
proc free_leaf {near pattern reach} {
    global block port_registers arrivals
    lassign [center $near] near_x near_y
    set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
    set best ""
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} {
            continue
        }
        set x 0
        set y 0
        set time 0.0
        set timed 0
        set sinks [leaf_sinks $net]
        set clean 1
        foreach inst $sinks {
            if {[dict exists $port_registers $inst]} {
                set clean 0
                break
            }
            lassign [center $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
            if {[dict exists $arrivals $inst]} {
                set time [expr {$time + [dict get $arrivals $inst]}]
                incr timed
            }
        }
        if {!$clean || $timed == 0} {
            continue
        }
        set distance [expr {abs($x / [llength $sinks] - $near_x) + abs($y / [llength $sinks] - $near_y)}]
        set time [expr {$time / $timed}]
        if {$distance <= $reach && ($best == "" || $time < $best_time)} {
            set best $net
            set best_time $time
        }
    }
    if {$best == ""} {
        error "no leaf $pattern without port registers within reach"
    }
    puts [format "ECO: leaf [$best getName] arrives at %.1f ps, the mean %.1f ps" $best_time $::mean_arrival]
    return $best
}

proc port_free {net} {
    global port_registers
    foreach inst [leaf_sinks $net] {
        if {[dict exists $port_registers $inst]} {
            error "leaf [$net getName] clocks port register [$inst getName]"
        }
    }
    return $net
}

# Hooks
# The core reset has no net of its own name in the netlist, so the new logic
# builds it again from the synchronizer and the scan bypass.
set eco_ports {}
set new_nets {}
dict set eco_ports clk_register [free_leaf [register register_file.reg_kp\[0\]] clknet_leaf_*_clk_core 30]
dict set eco_ports clk_sweep [port_free [pin_net [register sweep_controller.sweep_kp\[0\]] CLK]]
dict set eco_ports clk_context [port_free [pin_net [register lane_detector.lane.kp_latched\[0\]] CLK]]
foreach port {clk_register clk_sweep clk_context} {
    puts "ECO: $port on [[dict get $eco_ports $port] getName]"
}
dict set eco_ports scan_mode [buffered_port scan_mode]
dict set eco_ports rst_core_n [buffered_port rst_core_n]
dict set eco_ports reset_second_stage_n [pin_net [register core_reset.second_stage] QN]
dict set eco_ports request_seen_n [pin_net [register bridge_core.request_sync.second_stage] QN]
dict set eco_ports acknowledge_n [pin_net [register bridge_core.acknowledge] QN]
dict set eco_ports armed_n [pin_net [register bridge_core.armed] QN]
dict set eco_ports write_n [pin_net [register ring_node.write] QN]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set eco_ports address_n\[$bit\] [pin_net [register ring_node.address\[$bit\]] QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set eco_ports data_n\[$bit\] [pin_net [register ring_node.data\[$bit\]] QN]
    lassign [take_data_pin [register bridge_core.read_data\[$bit\]] eco.read_data_next_$bit] old new
    dict set eco_ports read_data_base\[$bit\] $old
    dict set eco_ports read_data_next\[$bit\] $new
}
dict set eco_ports buffer_read_n [pin_net [register sweep_controller.buffer_read] QN]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set eco_ports group_n\[$bit\] [pin_net [register sweep_controller.group\[$bit\]] QN]
    dict set eco_ports index_n\[$bit\] [pin_net [register sweep_controller.index\[$bit\]] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set eco_ports symbol_n\[$bit\] [pin_net [register sweep_controller.symbol\[$bit\]] QN]
}
dict set eco_ports first_stage_7_n [pin_net [register lane_detector.lane.first_stage\[7\]] QN]
for {set bit 0} {$bit < 28} {incr bit} {
    lassign [take_data_pin [register lane_detector.lane.loop_prop_next_q\[$bit\]] eco.loop_prop_clamped_$bit] old new
    dict set eco_ports loop_prop\[$bit\] $old
    dict set eco_ports loop_prop_clamped\[$bit\] $new
}

# New logic
source $::env(FLOW_SPLICE)
puts "ECO: [llength $eco_cells] cells added, [llength $eco_flops] of them flops"

# Revision 0x01, by bit 0's tie cells
set revision_net [set_revision_bit 0 1]
puts "ECO: revision bit 0 moved to its TIEHI"

# Start places
# Flops start among the registers of their clock leaf. Every other new cell
# starts at the mean of what it connects to: new cells, the drivers of the
# hook nets, and the D pins that the new nets reach. That mean is found again
# a few times over.
proc leaf_center {net} {
    global base_status
    set x 0
    set y 0
    set count 0
    foreach inst [leaf_sinks $net] {
        if {[dict exists $base_status $inst]} {
            lassign [center $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach inst $eco_cells {
    lassign [leaf_center [dict get $eco_ports clk_register]] x y
    if {$inst in $eco_flops} {
        lassign [leaf_center [pin_net $inst CLK]] x y
    }
    $inst setLocation $x $y
}

foreach net [dict values $eco_nets] {
    dict set new_nets $net 1
}
set new_cells {}
foreach inst $eco_cells {
    dict set new_cells $inst 1
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $eco_cells {
        if {$inst in $eco_flops} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst == $inst} {
                    continue
                }
                if {[dict exists $new_cells $other_inst] || [$other isOutputSignal] || [dict exists $new_nets $net]} {
                    lassign [center $other_inst] other_x other_y
                    incr x $other_x
                    incr y $other_y
                    incr count
                }
            }
        }
        if {$count > 0} {
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count}]
        }
    }
}
set start_places {}
foreach inst $eco_cells {
    $inst setPlacementStatus PLACED
    dict set start_places $inst [center $inst]
}

# Legalize the new cells alone
dict for {inst status} $base_status {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $base_status {
    $inst setPlacementStatus $status
}
check_placement -verbose
set largest 0
dict for {inst start} $start_places {
    lassign [center $inst] x y
    set largest [expr {max($largest, abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]))}]
}
puts [format "ECO: new cells legalized, the furthest %.1f um from its start" \
    [expr {double($largest) / [$block getDbUnitsPerMicron]}]]

# Scan chain
# Each group of new flops goes into the chain just ahead of the nearest
# register on its clock leaf, in an order that follows their places. They
# keep to that leaf, so the shift paths between them need no hold buffers.
set groups {}
foreach inst $eco_flops {
    dict lappend groups [pin_net $inst CLK] $inst
}
set successors {}
dict for {leaf flops} $groups {
    lassign [center [lindex $flops 0]] flops_x flops_y
    set successor ""
    foreach inst [leaf_sinks $leaf] {
        if {![dict exists $base_status $inst] || [$inst findITerm SI] == "NULL"} {
            continue
        }
        lassign [center $inst] x y
        set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
        if {$successor == "" || $distance < $nearest} {
            set successor $inst
            set nearest $distance
        }
    }
    if {$successor == ""} {
        error "no scan flop on leaf [$leaf getName]"
    }
    set previous [pin_net $successor SI]
    set scan_enable [pin_net $successor SE]
    set from [center $successor]
    set remaining $flops
    while {[llength $remaining] > 0} {
        set best ""
        foreach inst $remaining {
            lassign [center $inst] x y
            set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$best == "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        set remaining [lsearch -all -inline -not -exact $remaining $best]
        [$best findITerm SI] connect $previous
        [$best findITerm SE] connect $scan_enable
        set previous [pin_net $best QN]
        set from [center $best]
    }
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $previous
    dict set successors $successor $flops
    puts "ECO: [llength $flops] new flops on [$leaf getName] in the scan chain ahead of [$successor getName]"
}

# Every chain, traced from its scan input through buffers and inverters
proc scan_successor {net} {
    global scan_out_prefix
    set found {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match $scan_out_prefix* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] == "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend frontier [pin_net $inst Y]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan chain splits or ends at [llength $found] places after net [$net getName]"
    }
    return [lindex $found 0]
}

proc trace_chain {chain} {
    global block scan_in_prefix scan_out_prefix
    set flops {}
    set next [scan_successor [[$block findBTerm $scan_in_prefix\[$chain\]] getNet]]
    while {![string match $scan_out_prefix* $next]} {
        if {[llength $flops] > 100000} {
            error "scan chain $chain does not end"
        }
        lappend flops $next
        set next [scan_successor [pin_net $next QN]]
    }
    if {$next != "$scan_out_prefix\[$chain\]"} {
        error "scan chain $chain ends at $next"
    }
    return $flops
}

# Chain report, as the stitching step writes it, and each chain's length
# held against the base's
set base_lengths {}
set base_chains [open $::env(FLOW_BASE_CHAINS)]
gets $base_chains
while {[gets $base_chains line] >= 0} {
    dict set base_lengths [lindex $line 0] [lindex $line 1]
}
close $base_chains

set report [open $reports/4_scan_chains.rpt w]
puts $report [format "%-6s %-7s %-12s %s" chain length synchronizers_at ends]
set grown 0
dict for {chain base_length} $base_lengths {
    set flops [trace_chain $chain]
    set positions {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        foreach pattern $synchronizer_first_stages {
            if {[string match $pattern [[lindex $flops $index] getName]]} {
                lappend positions $index
            }
        }
    }
    puts $report [format "%-6d %-7d %-12s %s .. %s" $chain [llength $flops] [join $positions ,] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set expected 0
    foreach inst $eco_flops {
        if {$inst in $flops} {
            incr expected
        }
    }
    set growth [expr {[llength $flops] - $base_length}]
    if {$growth != $expected} {
        error "scan chain $chain has [llength $flops] flops, the base $base_length and $expected new"
    }
    if {$growth != 0} {
        puts "ECO: scan chain $chain grows from $base_length to [llength $flops] flops"
        incr grown $growth
    }
}
close $report
if {$grown != [llength $eco_flops]} {
    error "$grown of [llength $eco_flops] new flops are in the scan chains"
}

# Routing
# Every net whose pins changed loses its wires and is routed again, the
# clock leaf and the scan enable net among them.
set touched {}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND"} {
            dict set touched $net 1
        }
    }
}
foreach net [dict values $eco_ports] {
    dict set touched $net 1
}
foreach successor [dict keys $successors] {
    dict set touched [pin_net $successor SI] 1
}
dict set touched $revision_net 1
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Hold repair of the change's own paths
# The new flops load three clock leaves, so the other registers on those
# leaves and every end that the new logic reaches are held to the stage's own
# margin at the fast corner, on either footprint and whatever the footprint's
# routed margin. A buffer goes in front of each data pin that misses it. The
# base's cells keep their places and sizes, and the goal of 250 cells bounds
# the count, hold buffers included. Timing here keeps the base's parasitics
# for the nets it read them for, so sign-off's extraction has the last word.
set eco_hold_margin 12
set eco_cell_limit 250
if {[llength $eco_cells] > $eco_cell_limit} {
    error "the change needs [llength $eco_cells] cells, more than $eco_cell_limit"
}
set hold_buffer BUFx2_ASAP7_75t_L
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set hold_pins {}
foreach inst $eco_flops {
    set leaf [pin_net $inst CLK]
    foreach sink [leaf_sinks $leaf] {
        foreach pin {D SI} {
            if {[$sink findITerm $pin] != "NULL"} {
                dict set hold_pins "[$sink getName]/$pin" 1
            }
        }
    }
}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach pin [get_fanout -from [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -endpoints_only] {
                dict set hold_pins [get_full_name $pin] 1
            }
        }
    }
}
set missing {}
foreach name [dict keys $hold_pins] {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < $eco_hold_margin} {
        lappend missing [list $name $slack]
    }
}
puts "ECO: [dict size $hold_pins] ends on the changed leaves and new paths, [llength $missing] under $eco_hold_margin ps of hold"

global_route -start_incremental
set hold_cells {}
set hold_nets {}
foreach entry [lsort -real -index 1 $missing] {
    set name [lindex $entry 0]
    set pin [get_pins $name]
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    dict set hold_nets [[$load findITerm [get_property $pin lib_pin_name]] getNet] 1
    while {[get_property $pin slack_min] < $eco_hold_margin} {
        if {[llength $eco_cells] + [llength $hold_cells] >= $eco_cell_limit} {
            error "hold repair needs more than $eco_cell_limit cells in all"
        }
        if {[incr tries($name)] > 3} {
            error "$name still misses hold after three buffers"
        }
        lassign [center $load] x y
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location \
            [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_[llength $hold_cells] -net_name eco_hold_[llength $hold_cells]]
        set inst [$block findInst [get_full_name $buffer]]
        lappend hold_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] != "NULL"} {
                dict set hold_nets [$iterm getNet] 1
            }
        }
    }
    puts [format "ECO: %s hold %.1f ps, now %.1f ps" $name [lindex $entry 1] [get_property $pin slack_min]]
}
puts "ECO: [llength $hold_cells] hold buffers"

dict for {inst status} $base_status {
    $inst setPlacementStatus LOCKED
}
foreach inst $eco_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $base_status {
    $inst setPlacementStatus $status
}
foreach inst $eco_cells {
    $inst setPlacementStatus PLACED
}
foreach net [dict keys $hold_nets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/eco_antennas.rpt

# Fill and checks
filler_placement $filler_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_def $results/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
report_design_area

# Parasitics for the timing reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
