source [file join [file dirname [info script]] settings.tcl]

# The bridge's acknowledge register takes the synchronized request straight,
# without the core reset. The change is made in metal on the routed
# database: the register's D pin leaves its reset gate for the gate's
# request input, and only those two nets are routed again.
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
open_stage $results/8_route.odb {slow fast} {func shift}
set block [ord::get_db_block]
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
        if {[string match SDFH* [[$inst getMaster] getName]]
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
foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    set source [[driver $net] getInst]
    if {[string match INV* [[$source getMaster] getName]] && [[$source findITerm A] getNet] == $request_qn} {
        set request $net
    }
}
if {$request == ""} {
    error "no input of [$gate getName] carries the synchronized request"
}
if {[llength [$gated getITerms]] != 2} {
    error "the reset gate's output [$gated getName] has loads besides the acknowledge"
}

global_route -start_incremental

$data_pin disconnect
$data_pin connect $request
puts "Mend: [$acknowledge getName]/D from [$gated getName] ([$gate getName]/Y) to [$request getName]"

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

# Routing of the two nets alone
foreach net [list $gated $request] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/8_mend_congestion.rpt
detailed_route -output_drc $reports/8_mend_drc.rpt -verbose 1
check_antennas -report_file $reports/8_mend_antennas.rpt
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

# Paths into the acknowledge, at both corners
read_spef $results/final.spef
set endpoint [get_pins [$acknowledge getName]/D]
report_checks -path_delay max -to $endpoint -fields {slew cap input_pins fanout} > $reports/8_mend_paths.rpt
report_checks -path_delay min -to $endpoint -fields {slew cap input_pins fanout} >> $reports/8_mend_paths.rpt
report_worst_slack -max
report_worst_slack -min
