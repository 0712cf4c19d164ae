source [file join [file dirname [info script]] settings.tcl]

# One mode and one corner a session, as sign-off times them
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set results $::env(FLOW_RESULTS)
set report $::env(FLOW_REPORTS)/9_port_skew_${mode}_$corner.rpt

set ::clock_tree_built 1
open_stage $results/final.odb $corner
read_spef $results/final.spef

# Ports by interface
# Both modes hold scan_en and scan_mode constant, so they reach no register.
# The resets are bounded in func mode without clock latency and get a budget
# from the mean arrival in shift alone.
set port_groups [dict create \
    re_in {re_tdata[*] re_tuser[*] re_tvalid re_tlast} \
    slot_in {slot_tdata[*] slot_tvalid} \
    ready_out {re_tready slot_tready} \
    rpt_in {rpt_tready} \
    rpt_out {rpt_tdata[*] rpt_tvalid rpt_tlast} \
    ring_in {ring_in_data[*] ring_in_valid} \
    ring_out {ring_out_data[*] ring_out_valid} \
    scan_in {scan_in[*]} \
    scan_out {scan_out[*]}]
if {$mode == "shift"} {
    dict set port_groups reset_in {rst_core_n rst_ring_n}
}
set left_out {clk_core clk_ring scan_en scan_mode rst_core_n rst_ring_n}

set grouped {}
dict for {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
        lappend grouped [get_name $port]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name ni $grouped && $name ni $left_out} {
        error "port $name is in no port group"
    }
}

# Clock rise times
with_output_to_variable clock_table {report_clock_properties}
foreach clock {clk_core clk_ring} {
    if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+\\S+\\s*$" $clock_table -> rise_time($clock)]} {
        error "no waveform for $clock in report_clock_properties"
    }
}

# Latency of the rise at a clock pin from the clock's rising edge, midway
# between the early and the late arrival
proc rise_latency {pin clock} {
    global rise_time
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set number {[-+0-9.eE]+}
    if {![regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0 - $rise_time($clock)}]
}

proc clock_and_latency {pin} {
    foreach clock {clk_core clk_ring} {
        set latency [rise_latency $pin $clock]
        if {$latency != ""} {
            return [list $clock $latency]
        }
    }
    error "no rising clock arrival at [get_full_name $pin]"
}

proc is_macro {instance} {
    set cell [get_property $instance liberty_cell]
    expr {[get_property $cell is_memory] || [get_property $cell is_macro]}
}

# Mean arrival of each clock
# Its sinks are the rising-edge registers. SRAMs and clock gates are left
# out, since the tree does not balance them with the registers.
set lines [list "port skew $mode $corner"]
foreach clock {clk_core clk_ring} {
    set total 0.0
    set sinks 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[is_macro $instance] || [get_property $instance is_clock_gate]} {
            continue
        }
        set latency [rise_latency $pin $clock]
        if {$latency == ""} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        set total [expr {$total + $latency}]
        incr sinks
    }
    if {$sinks == 0} {
        error "$clock reaches no register"
    }
    set mean($clock) [expr {$total / $sinks}]
    lappend lines [format "clock %s sinks %d mean %.3f" $clock $sinks $mean($clock)]
}

# Clock pin of every register
set clock_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {![is_macro $instance]} {
        dict set clock_pin [get_full_name $instance] $pin
    }
}

# Port registers
# An input's registers are the ends of its timed paths, an output's are the
# starts of timed paths to it. Where an input's path ends at a clock gate's
# enable, the registers behind that gate count too. The gate's own clock pin
# sits higher in the tree and is listed apart, unjudged.
set path_options {-path_delay min_max -group_path_count 1000000 -endpoint_path_count 1}
dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set found {}
    set gates {}
    if {[get_property [lindex $ports 0] direction] == "input"} {
        set pending {}
        foreach path [find_timing_paths -from $ports {*}$path_options] {
            set instance [get_cells -quiet -of_objects [get_property $path endpoint]]
            if {$instance == ""} {
                continue
            }
            set name [get_full_name $instance]
            if {[dict exists $clock_pin $name]} {
                dict set found $name register
            } elseif {[get_property $instance is_clock_gate] && ![dict exists $gates $name]} {
                dict set gates $name $instance
                lappend pending $instance
            }
        }
        while {[llength $pending] > 0} {
            set gated_clock [get_pins -of_objects [lindex $pending 0] -filter "direction == output"]
            set pending [lrange $pending 1 end]
            foreach end [get_fanout -from $gated_clock -endpoints_only -flat] {
                set instance [get_cells -quiet -of_objects $end]
                if {$instance == ""} {
                    continue
                }
                set name [get_full_name $instance]
                if {[dict exists $clock_pin $name]} {
                    if {![dict exists $found $name]} {
                        dict set found $name gated
                    }
                } elseif {[get_property $instance is_clock_gate] && ![dict exists $gates $name]} {
                    dict set gates $name $instance
                    lappend pending $instance
                }
            }
        }
    } else {
        foreach start [get_fanin -to $ports -startpoints_only -flat] {
            set instance [get_cells -quiet -of_objects $start]
            if {$instance == "" || ![dict exists $clock_pin [get_full_name $instance]]} {
                continue
            }
            if {[llength [find_timing_paths -from $start -to $ports {*}$path_options]] > 0} {
                dict set found [get_full_name $instance] register
            }
        }
    }

    foreach name [lsort [dict keys $found]] {
        set pin [dict get $clock_pin $name]
        lassign [clock_and_latency $pin] clock latency
        lappend lines [format "%s %s %s %s %.3f %.3f" [dict get $found $name] $group [get_full_name $pin] \
            $clock $latency [expr {abs($latency - $mean($clock))}]]
    }
    foreach name [lsort [dict keys $gates]] {
        set pin [get_pins -of_objects [dict get $gates $name] -filter "direction == input && is_clock == true"]
        lassign [clock_and_latency $pin] clock latency
        lappend lines [format "gate %s %s %s %.3f %.3f" $group [get_full_name $pin] \
            $clock $latency [expr {abs($latency - $mean($clock))}]]
    }
    lappend lines [format "group %s registers %d gates %d" $group [dict size $found] [dict size $gates]]
}

# The report is written whole, so that a session that stops leaves none
lappend lines end
set output [open $report w]
puts $output [join $lines \n]
close $output
