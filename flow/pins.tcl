# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

set sides {
    left   {re_* slot_*}
    right  {rpt_*}
    top    {ring_* clk_ring rst_ring_n}
    bottom {clk_core rst_core_n scan_*}
}
set side_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side == ""} {
        error "port $name has no side"
    }
    dict lappend side_pins $side $name
}

# Ring pins just east of the buffer SRAMs, core pins east of them on the south
set ring_left $buffer_block_right
set ring_right [expr {$ring_left + $ring_pin_span}]
set south_left [expr {$buffer_block_right + $south_pin_margin}]
set south_right [expr {$die_width - $south_pin_margin}]

set_io_pin_constraint -pin_names [dict get $side_pins left] -region left:*
set_io_pin_constraint -pin_names [dict get $side_pins right] -region right:*
set_io_pin_constraint -pin_names [dict get $side_pins top] -region top:$ring_left-$ring_right
set_io_pin_constraint -pin_names [dict get $side_pins bottom] -region bottom:$south_left-$south_right

# The re_tlast to re_tready path has one gate between the two pins
set_io_pin_constraint -pin_names {re_tlast re_tready} -group -order

# Each chain starts and ends at one spot
for {set chain 0} {$chain <= $ring_chain_index} {incr chain} {
    set_io_pin_constraint -pin_names [list $scan_in_prefix\[$chain\] $scan_out_prefix\[$chain\]] -group -order
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
