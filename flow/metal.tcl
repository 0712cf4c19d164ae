source [file join [file dirname [info script]] settings.tcl]

# Metal-only change on the routed base: the new logic takes free spare cells
# of its own types, and only the changed nets are routed again
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
open_stage $::env(FLOW_BASE) {slow fast} {func shift}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment

# The base as it is: every cell's master, place and orientation
set base_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# Registers by their RTL name, without the cell's suffix
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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

proc buffered_port {name} {
    global block
    foreach load [[[$block findBTerm $name] getNet] getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            return [pin_net [$load getInst] Y]
        }
    }
    error "port $name drives no buffer"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

global_route -start_incremental

# Hooks
# The new flop keeps the clock leaf of the spare it takes, so its clock
# input only stands in for that leaf until the mapping.
set eco_ports {}
dict set eco_ports clk [[$block findBTerm clk_core] getNet]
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
dict set eco_ports data_3_n [pin_net [register ring_node.data\[3\]] QN]
dict set eco_ports report_valid_n [pin_net [register lane_detector.detector.report_valid] QN]
dict set eco_ports word_mode_n [pin_net [register lane_detector.detector.word_mode] QN]
set read_data [register bridge_core.read_data\[3\]]
set read_data_base [pin_net $read_data D]
set read_data_next [odb::dbNet_create $block metal.read_data_next_3]
[$read_data findITerm D] disconnect
[$read_data findITerm D] connect $read_data_next
dict set eco_ports read_data_base $read_data_base
dict set eco_ports read_data_next $read_data_next

# New logic, as the splice creates it, with no place yet
source $::env(FLOW_SPLICE)
puts "Metal: [llength $eco_cells] cells of new logic, [llength $eco_flops] of them flops"

# Places the new cells would take
# Each starts at the mean of the base cells it connects to, and then at the
# mean of its neighbours, new ones included, a few times over.
set new_cells {}
foreach inst $eco_cells {
    dict set new_cells $inst 1
}
proc wanted_place {inst places} {
    global new_cells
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
            if {[dict exists $new_cells $other_inst]} {
                if {[dict exists $places $other_inst]} {
                    lassign [dict get $places $other_inst] other_x other_y
                } else {
                    continue
                }
            } else {
                lassign [center $other_inst] other_x other_y
            }
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set places {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $eco_cells {
        set place [wanted_place $inst $places]
        if {$place != ""} {
            dict set places $inst $place
        }
    }
}

# Free spares by master
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![string match spare_*_tie_low [$net getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && ![string match *_flop_* [$inst getName]] && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
# The new register is on clk_core, so the clk_ring spare flops are left out.
set free_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_ring_flop_* [$inst getName]] && [spare_free $inst]} {
        dict lappend free_spares [[$inst getMaster] getName] $inst
    }
}

# Each new cell takes the nearest free spare of its master, flops first, then
# the gates in the order of the splice
set mapping {}
set order $eco_flops
foreach inst $eco_cells {
    if {$inst ni $eco_flops} {
        lappend order $inst
    }
}
foreach inst $order {
    set master [[$inst getMaster] getName]
    if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
        error "no free spare $master for [$inst getName]"
    }
    lassign [dict get $places $inst] x y
    set best ""
    foreach spare [dict get $free_spares $master] {
        lassign [center $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best == "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    dict set mapping $inst $best
    dict set places $inst [center $best]
    puts [format "Metal: %s takes %s, %.1f um from its wanted place" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $units}]]
}

# The new registers by the spares that hold them, for the equivalence proof
set register_map [open $reports/metal_registers.txt w]
dict for {inst spare} $mapping {
    if {$inst in $eco_flops} {
        puts $register_map "[$spare getName] [string map {\\ {}} [$inst getName]]"
    }
}
close $register_map

# Reconnection
# A spare's inputs leave its tie net for the new nets. A spare gate's open
# output takes the new net; a spare flop's QN already drives its chain, so
# the new net's loads move onto that net. The spare flop keeps its clock
# leaf, scan input and scan enable.
set touched {}
dict for {inst spare} $mapping {
    $spare setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            continue
        }
        set spare_iterm [$spare findITerm $pin]
        if {$pin in {CLK SE SI}} {
            $iterm disconnect
            continue
        }
        if {[$iterm isInputSignal]} {
            set old [$spare_iterm getNet]
            if {$old != "NULL"} {
                dict set touched $old 1
                $old setDoNotTouch 0
                $spare_iterm disconnect
            }
            $iterm disconnect
            $spare_iterm connect $net
            dict set touched $net 1
        } else {
            $iterm disconnect
            set existing [$spare_iterm getNet]
            if {$existing == "NULL"} {
                $spare_iterm connect $net
                dict set touched $net 1
            } else {
                foreach load [$net getITerms] {
                    $load disconnect
                    $load connect $existing
                }
                odb::dbNet_destroy $net
                dict set touched $existing 1
            }
        }
    }
    $spare setDoNotTouch 1
}
foreach inst $eco_cells {
    odb::dbInst_destroy $inst
}
foreach net [dict keys $touched] {
    if {[string match spare_*_tie_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

dict set touched $read_data_base 1
dict set touched $read_data_next 1

# Revision 0x02, by bit 1's tie cells
dict set touched [set_revision_bit 1 1] 1
puts "Metal: revision bit 1 moved to its TIEHI"

# No cell added, removed, moved or resized
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $base_cells $name]} {
        lappend changes "$name added"
    } elseif {[dict get $base_cells $name] != $now} {
        lappend changes "$name changed from [dict get $base_cells $name] to $now"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    lappend changes "[llength [$block getInsts]] cells against the base's [dict size $base_cells]"
}
if {[llength $changes] > 0} {
    error "the change moved cells: [lrange $changes 0 9]"
}
puts "Metal: no cell added, removed, moved or resized"

# Routing of the changed nets alone
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Metal: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_drc.rpt -verbose 1
check_antennas -report_file $reports/metal_antennas.rpt
global_connect
check_placement -verbose

save_stage final
write_def $results/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
report_design_area
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

# Paths through the new logic, at both corners
read_spef $results/final.spef
set new_pins {}
dict for {inst spare} $mapping {
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend new_pins [get_pins [$spare getName]/[[$iterm getMTerm] getName]]
        }
    }
}
report_checks -path_delay max -through $new_pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} > $reports/metal_paths.rpt
report_checks -path_delay min -through $new_pins -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} >> $reports/metal_paths.rpt
report_worst_slack -max
report_worst_slack -min
