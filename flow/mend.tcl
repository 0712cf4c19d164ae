source [file join [file dirname [info script]] settings.tcl]

# The bridge's mend, made in metal on a routed database: the acknowledge
# register takes the synchronized request straight, without the core reset,
# and the error's next state takes armed gated by the core reset. The gate is
# a free spare inverter and NAND, and only the changed nets are routed again.
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
open_stage $::env(FLOW_MEND_START) {slow fast} {func shift}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment

# The routed cells as they are
set routed_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc register {name} {
    global block
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] == $name} {
            return $inst
        }
    }
    error "no register $name in the routed database"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Acknowledge, its reset gate, and the synchronized request
# The gate is an AND of the request, inverted from the synchronizer's QN,
# and the core's reset, active low.
set acknowledge [register bridge_core.acknowledge]
set request_qn [[[register bridge_core.request_sync.second_stage] findITerm QN] getNet]
set data_pin [$acknowledge findITerm D]
set gated [$data_pin getNet]
set gate [[driver $gated] getInst]
if {![string match AND2* [[$gate getMaster] getName]]} {
    error "the acknowledge's D is driven by [$gate getName] ([[$gate getMaster] getName]), not an AND"
}
set request ""
set reset_n ""
foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    set source [[driver $net] getInst]
    if {[string match INV* [[$source getMaster] getName]] && [[$source findITerm A] getNet] == $request_qn} {
        set request $net
    } else {
        set reset_n $net
    }
}
if {$request == "" || $reset_n == ""} {
    error "[$gate getName] does not take the synchronized request and the reset"
}
if {[llength [$gated getITerms]] != 2} {
    error "the reset gate's output [$gated getName] has loads besides the acknowledge"
}

# armed's loads in the error's next state
# The error register's next-state gate takes armed's QN. Those pins move to
# the gated term, while the access and armed's own next state keep armed.
set armed [register bridge_core.armed]
set armed_n [[$armed findITerm QN] getNet]
set error_next [[driver [[[register bridge_core.error] findITerm D] getNet]] getInst]
set moved_loads {}
foreach iterm [$armed_n getITerms] {
    if {[$iterm getInst] == $error_next} {
        lappend moved_loads $iterm
    }
}
if {[llength $moved_loads] == 0} {
    error "the error's next-state gate [$error_next getName] does not take armed's output"
}

# Free spares near armed and its loads
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal] && ![string match spare_*_tie_low [$net getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
set wanted_x 0
set wanted_y 0
set places [list [center $armed]]
foreach iterm $moved_loads {
    lappend places [center [$iterm getInst]]
}
foreach place $places {
    incr wanted_x [lindex $place 0]
    incr wanted_y [lindex $place 1]
}
set wanted_x [expr {$wanted_x / [llength $places]}]
set wanted_y [expr {$wanted_y / [llength $places]}]

proc nearest_spare {master} {
    global block wanted_x wanted_y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] != $master || ![spare_free $inst]} {
            continue
        }
        lassign [center $inst] x y
        set distance [expr {abs($x - $wanted_x) + abs($y - $wanted_y)}]
        if {$best == "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best == ""} {
        error "no free spare $master"
    }
    return $best
}

# A spare's input leaves its tie net for a new one, and its open output
# takes the new net, or keeps the net it has alone.
set touched {}
proc spare_input {spare pin net} {
    global touched
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old != "NULL"} {
        dict set touched $old 1
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net 1
}
proc spare_output {spare name} {
    global block touched
    set iterm [$spare findITerm Y]
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    dict set touched $net 1
    return $net
}

global_route -start_incremental

# Acknowledge from the request
$data_pin disconnect
$data_pin connect $request
dict set touched $gated 1
dict set touched $request 1
puts "Mend: [$acknowledge getName]/D from [$gated getName] ([$gate getName]/Y) to [$request getName]"

# armed_n OR reset, as NAND(INV(armed_n), reset_n)
set inverter [nearest_spare INVx1_ASAP7_75t_L]
set nand [nearest_spare NAND2x1_ASAP7_75t_L]
foreach spare [list $inverter $nand] {
    $spare setDoNotTouch 0
}
spare_input $inverter A $armed_n
set armed_true [spare_output $inverter mend.armed]
spare_input $nand A $armed_true
spare_input $nand B $reset_n
set unarmed [spare_output $nand mend.unarmed]
foreach spare [list $inverter $nand] {
    $spare setDoNotTouch 1
    lassign [center $spare] x y
    puts [format "Mend: %s takes %s, %.1f um from the wanted place" [$spare getName] [[$spare getMaster] getName] \
        [expr {double(abs($x - $wanted_x) + abs($y - $wanted_y)) / $units}]]
}
foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $unarmed
    puts "Mend: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$armed_n getName] to [$unarmed getName]"
}
foreach net [dict keys $touched] {
    if {[string match spare_*_tie_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# No cell added, removed, moved or resized
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $routed_cells $name]} {
        lappend changes "$name added"
    } elseif {[dict get $routed_cells $name] != $now} {
        lappend changes "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $routed_cells]} {
    lappend changes "[llength [$block getInsts]] cells against [dict size $routed_cells]"
}
if {[llength $changes] > 0} {
    error "the mend changed cells: [lrange $changes 0 9]"
}
puts "Mend: no cell added, removed, moved or resized"

# Routing of the changed nets alone
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Mend: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/mend_congestion.rpt
detailed_route -output_drc $reports/mend_drc.rpt -verbose 1
check_antennas -report_file $reports/mend_antennas.rpt
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_def $results/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
report_design_area
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

# Paths through the changed pins, at both corners
read_spef $results/final.spef
set endpoints [list [get_pins [$acknowledge getName]/D]]
set through [list [get_pins [$nand getName]/Y]]
report_checks -path_delay max -to $endpoints -fields {slew cap input_pins fanout} > $reports/mend_paths.rpt
report_checks -path_delay min -to $endpoints -fields {slew cap input_pins fanout} >> $reports/mend_paths.rpt
report_checks -path_delay max -through $through -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} >> $reports/mend_paths.rpt
report_checks -path_delay min -through $through -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} >> $reports/mend_paths.rpt
report_worst_slack -max
report_worst_slack -min
