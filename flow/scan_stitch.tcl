source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_RESULTS)/3_global_place.odb
set block [ord::get_db_block]
keep_spare_flops 0
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Clock domain of a flop: the port that its clock comes from, through clock
# gates and buffers
proc clock_port {net} {
    global clock_port_cache
    set start $net
    while {$net != "NULL"} {
        if {[info exists clock_port_cache($net)]} {
            set clock_port_cache($start) $clock_port_cache($net)
            return $clock_port_cache($net)
        }
        set port [input_port_of $net]
        if {$port != ""} {
            set clock_port_cache($start) $port
            return $port
        }
        set driver [driver_of $net]
        if {$driver == ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "clock of net [$start getName] comes from no port"
}

# Cells left driving nothing after a port is moved off them
proc remove_unloaded {net} {
    while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {[llength [$net getITerms]] > ($driver == "" ? 0 : 1)} {
            return
        }
        set upstream "NULL"
        if {$driver != ""} {
            set inst [$driver getInst]
            if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
                return
            }
            set input [$inst findITerm A]
            if {$input != "NULL"} {
                set upstream [$input getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        dict lappend domains $port $inst
        dict set domain_of $inst $port
    }
}
foreach port [dict keys $domains] {
    puts "Scan: [llength [dict get $domains $port]] flops on $port"
}
if {[lsort [dict keys $domains]] != {clk_core clk_ring}} {
    error "scan flops on clocks [dict keys $domains], expected clk_core and clk_ring"
}

# First stages of the synchronizer wrappers, found by their register name.
# A chain must not end on one, so they are kept inside chains.
set first_stages {}
foreach inst [dict keys $domain_of] {
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} {
            dict set first_stages $inst 1
            puts "Scan: synchronizer first stage [$inst getName]"
        }
    }
}
if {[dict size $first_stages] == 0} {
    error "no synchronizer first stage matches $synchronizer_first_stages"
}

# Chain order in a slice: north along its west half and back south along its
# east half, so that both ends lie near the scan pins on the south edge
proc order_slice {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

proc keep_inside {chain first_stages} {
    set last [expr {[llength $chain] - 1}]
    if {$last < 3} {
        return $chain
    }
    foreach {end inner} [list 0 1 $last [expr {$last - 1}]] {
        for {set step 0} {[dict exists $first_stages [lindex $chain $end]] && $step < $last} {incr step} {
            set target [expr {$end == 0 ? $inner + $step : $inner - $step}]
            set moved [lindex $chain $end]
            lset chain $end [lindex $chain $target]
            lset chain $target $moved
        }
    }
    return $chain
}

proc port_center {block name} {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Core chains: equal slices of the core flops from west to east, matched
# with the scan pin pairs in the same order
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk_core] {list $inst {*}[center $inst]}]]
set pin_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend pin_order [list $chain [lindex [port_center $block $scan_in_prefix\[$chain\]] 0]]
}
set pin_order [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]

set chains {}
set count [llength $core_flops]
for {set slice 0} {$slice < $core_chains} {incr slice} {
    set first [expr {$slice * $count / $core_chains}]
    set last [expr {($slice + 1) * $count / $core_chains - 1}]
    set flops [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]
    dict set chains [lindex $pin_order $slice] [keep_inside [order_slice $flops] $first_stages]
}
dict set chains $ring_chain_index [keep_inside [order_slice [dict get $domains clk_ring]] $first_stages]

# Stitch
# SDFH has only QN, so the data inverts at every flop of a chain, and a
# shift pattern comes out inverted for an odd chain length. Each chain's last
# flop drives its scan output through a buffer, so the port's load stays off
# the flop's functional path.
set output_buffer [$db findMaster $scan_output_buffer]
set report [open $::env(FLOW_REPORTS)/4_scan_chains.rpt w]
puts $report [format "%-6s %-7s %-12s %s" chain length synchronizers_at ends]
dict for {chain flops} $chains {
    set previous [[$block findBTerm $scan_in_prefix\[$chain\]] getNet]
    if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block $scan_in_prefix\[$chain\]]
        [$block findBTerm $scan_in_prefix\[$chain\]] connect $previous
    }
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm $scan_out_prefix\[$chain\]]
    set old [$port getNet]
    if {$old != "NULL"} {
        $port disconnect
        remove_unloaded $old
    }
    set port_net [odb::dbNet_create $block ${scan_out_prefix}_$chain]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $output_buffer ${scan_out_prefix}_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [port_center $block $scan_out_prefix\[$chain\]] x y
    $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED

    set positions {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        if {[dict exists $first_stages [lindex $flops $index]]} {
            lappend positions $index
        }
    }
    puts $report [format "%-6d %-7d %-12s %s .. %s" $chain [llength $flops] [join $positions ,] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Scan enable tree
# Placement may have buffered scan_en already, with no regard to place, with
# buffers or with pairs of inverters. They are taken out and the tree is
# built anew from the flops' places.
proc group_by_place {loads size} {
    set columns [expr {int(ceil(sqrt(double([llength $loads]) / $size)))}]
    set by_x [lsort -integer -index 1 [lmap load $loads {list $load {*}[center [$load getInst]]}]]
    set groups {}
    set count [llength $by_x]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
        for {set start 0} {$start < [llength $by_y]} {incr start $size} {
            lappend groups [lmap entry [lrange $by_y $start [expr {$start + $size - 1}]] {lindex $entry 0}]
        }
    }
    return $groups
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads {}
set frontier [list $enable_net]
set inverted [dict create $enable_net 0]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output != "NULL"} {
                lappend frontier $output
                dict set inverted $output [expr {[dict get $inverted $net] ^ [string match INV* $master]}]
            }
        } elseif {[dict get $inverted $net]} {
            error "[$inst getName] takes scan_en through an odd number of inverters"
        } else {
            lappend loads $iterm
            $iterm disconnect
        }
    }
    if {$net != $enable_net} {
        odb::dbNet_destroy $net
    }
}
puts "Scan: [llength $loads] scan enable loads"

set enable_buffer [$db findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set inputs {}
    set index 0
    foreach group [group_by_place $loads $scan_enable_fanout] {
        set name scan_enable_${level}_$index
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $enable_buffer ${name}_buffer]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach load $group {
            $load disconnect
            $load connect $net
            lassign [center [$load getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "Scan: scan enable level $level has $index buffers"
    set loads $inputs
    incr level
}
foreach load $loads {
    $load connect $enable_net
}

global_connect
puts "Scan: [keep_spare_flops 1] spare flops kept again"
save_stage 4_scan_stitch
