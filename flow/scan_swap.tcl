source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_RESULTS)/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $block $scan_enable_port]

# Swap every plain flop for its scan twin of the same drive
# Each scan input starts on the flop's own output, which keeps global
# placement free of any pull toward the scan pins until the chains are stitched.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master == "NULL"} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$output == "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_output]
    }
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SI] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $refused] > 0} {
    error "flops without a scan twin: [lrange $refused 0 9]"
}
puts "Scan: $swapped flops swapped for scan flops"

# Clock gates keep their test enable on scan_mode from the netlist
proc buffered_source {net} {
    while {$net != "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set scan_mode [port_net $block scan_mode]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [buffered_source [[$inst findITerm SE] getNet]]
        if {$test_enable != $scan_mode} {
            error "clock gate [$inst getName] has its test enable off scan_mode"
        }
    }
}

global_connect
save_stage 2_scan_swap
