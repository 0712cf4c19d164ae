# Spare cell groups
# A metal-only change can use only cells that are already on the base layers,
# so groups of spare gates and flops are spread over the core before global
# placement and fixed. Each group ties its inputs to its own TIELO and leaves
# its outputs open. Its flops are clk_core sinks with D tied, so the stitching
# puts them on chains and the tree builder on ungated leaves, and a change
# that uses one moves neither.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top

# Group contents
set group_width 0.0
foreach {kind master count} $spare_group {
    set cell [$db findMaster $master]
    if {$cell == "NULL"} {
        error "no spare master $master"
    }
    set group_width [expr {$group_width + $count * [ord::dbu_to_microns [$cell getWidth]]}]
}
set group_half_x [expr {$group_width / 4 + 0.5}]
set group_half_y $row_height

# Keep-outs
# Macros with their halo. A group must clear them as a whole.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
    }
}

proc usable {x y} {
    global keepouts group_half_x group_half_y core_left core_bottom core_right core_top
    if {$x - $group_half_x < $core_left + 1.0 || $x + $group_half_x > $core_right - 1.0
        || $y - $group_half_y < $core_bottom + 1.0 || $y + $group_half_y > $core_top - 1.0} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $group_half_x > $x0 && $x - $group_half_x < $x1
            && $y + $group_half_y > $y0 && $y - $group_half_y < $y1} {
            return 0
        }
    }
    return 1
}

set points {}

proc add_point {x y why} {
    global points
    if {[usable $x $y]} {
        lappend points [list $x $y $why]
        return 1
    }
    return 0
}

# Tap grid
# The columns are the tap columns that run through at least a tenth of the
# rows; the grid's rows are spare_pitch apart from half a pitch above the core.
set row_count [expr {round(($core_top - $core_bottom) / $row_height)}]
set tap_columns {}
foreach inst [$block getInsts] {
    if {[string match TAP_* [$inst getName]]} {
        set box [$inst getBBox]
        dict incr tap_columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set grid_columns {}
dict for {x count} $tap_columns {
    if {$count >= $row_count / 10} {
        lappend grid_columns [ord::dbu_to_microns $x]
    }
}
set grid_columns [lsort -real $grid_columns]
puts "Spares: tap columns at $grid_columns"
if {[llength $grid_columns] < 4} {
    error "only [llength $grid_columns] tap columns found for the spare grid"
}
set grid_rows {}
for {set y [expr {$core_bottom + $spare_pitch / 2}]} {$y < $core_top} {set y [expr {$y + $spare_pitch}]} {
    lappend grid_rows $y
}
foreach x $grid_columns {
    foreach y $grid_rows {
        add_point $x $y grid
    }
}

# SRAM pin channels
# The grid's columns fall inside the buffer SRAMs, so each one gets a group in
# the channel on its pin side, at half its height.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != [lindex $macro_masters 0]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] == "SIGNAL"} {
            set pin_box [$iterm getBBox]
            incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pin_count
        }
    }
    set pin_x [expr {$pin_x / $pin_count}]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
        set x [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + $group_half_x + 0.3}]
    } else {
        set x [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - $group_half_x - 0.3}]
    }
    if {![add_point $x $y channel]} {
        error "no room for a spare group in the pin channel of [$inst getName]"
    }
}

# Register file, bridge and ring node
# The register file fills the band between the banks, and the bridge and ring
# node sit between the band and the ring pins. There the grid gets the centre
# of each of its squares as well.
set bank_tops {}
set bank_bottoms {}
set bank_east $core_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == [lindex $macro_masters 0]} {
        set box [$inst getBBox]
        if {[ord::dbu_to_microns [$box yMin]] < ($core_bottom + $core_top) / 2} {
            lappend bank_tops [ord::dbu_to_microns [$box yMax]]
        } else {
            lappend bank_bottoms [ord::dbu_to_microns [$box yMin]]
        }
        set bank_east [expr {max($bank_east, [ord::dbu_to_microns [$box xMax]])}]
    }
}
set band [list $core_left [tcl::mathfunc::max {*}$bank_tops] $bank_east [tcl::mathfunc::min {*}$bank_bottoms]]
set ring_x {}
foreach bterm [$block getBTerms] {
    if {[string match ring_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend ring_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
if {[llength $ring_x] == 0} {
    error "no ring_ pins to find the bridge by"
}
set ring_box [list [expr {[tcl::mathfunc::min {*}$ring_x] - $spare_pitch}] [lindex $band 1] \
    [expr {[tcl::mathfunc::max {*}$ring_x] + $spare_pitch}] $core_top]
puts [format "Spares: dense regions, band %.1f %.1f %.1f %.1f, ring %.1f %.1f %.1f %.1f" {*}$band {*}$ring_box]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set half [expr {$spare_pitch / 2}]
foreach x [concat [expr {[lindex $grid_columns 0] - $spare_pitch}] $grid_columns] {
    foreach y [concat [expr {[lindex $grid_rows 0] - $spare_pitch}] $grid_rows] {
        set centre_x [expr {$x + $half}]
        set centre_y [expr {$y + $half}]
        if {[inside $centre_x $centre_y $band] || [inside $centre_x $centre_y $ring_box]} {
            add_point $centre_x $centre_y dense
        }
    }
}

# Gaps
# Where the grid leaves a stretch of free core further than spare_reach from
# every group, a group goes at the furthest point, on a raster of one micron.
set raster {}
for {set x [expr {$core_left + 0.5}]} {$x < $core_right} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$core_bottom + 0.5}]} {$y < $core_top} {set y [expr {$y + 1.0}]} {
        set free 1
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend raster $x $y
        }
    }
}

proc furthest {} {
    global raster points
    set worst -1
    set worst_point {}
    foreach {x y} $raster {
        set nearest 1e9
        foreach point $points {
            set dx [expr {$x - [lindex $point 0]}]
            set dy [expr {$y - [lindex $point 1]}]
            set distance [expr {$dx * $dx + $dy * $dy}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
    }
    return [list [expr {sqrt($worst)}] {*}$worst_point]
}

# Offsets from the furthest point, nearest first, for a group that doesn't
# fit there
set offsets {}
for {set dx -10.0} {$dx <= 10.0} {set dx [expr {$dx + 0.5}]} {
    for {set dy -10.0} {$dy <= 10.0} {set dy [expr {$dy + 0.5}]} {
        lappend offsets [list $dx $dy [expr {$dx * $dx + $dy * $dy}]]
    }
}
set offsets [lsort -real -index 2 $offsets]

# The raster leaves up to 0.7 um between a site and its raster point
set reach [expr {$spare_reach - 1.0}]
for {set round 0} {$round < 40} {incr round} {
    lassign [furthest] distance x y
    if {$distance <= $reach} {
        break
    }
    set placed 0
    foreach offset $offsets {
        if {[add_point [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}] gap]} {
            set placed 1
            break
        }
    }
    # A narrow pin channel can leave a window finer than the offsets' step
    if {!$placed} {
        if {![info exists fine_offsets]} {
            set fine_offsets {}
            for {set dx -10.0} {$dx <= 10.0} {set dx [expr {$dx + 0.1}]} {
                for {set dy -10.0} {$dy <= 10.0} {set dy [expr {$dy + 0.5}]} {
                    lappend fine_offsets [list $dx $dy [expr {$dx * $dx + $dy * $dy}]]
                }
            }
            set fine_offsets [lsort -real -index 2 $fine_offsets]
        }
        foreach offset $fine_offsets {
            if {[add_point [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}] gap]} {
                set placed 1
                break
            }
        }
    }
    if {!$placed} {
        error [format "no room for a spare group near %.1f %.1f" $x $y]
    }
}
lassign [furthest] distance x y
if {$distance > $reach} {
    error [format "a site at %.1f %.1f is %.1f um from every spare group" $x $y $distance]
}
set counts {}
foreach point $points {
    dict incr counts [lindex $point 2]
}
puts [format "Spares: %d groups (%s), every site within %.1f um of one" [llength $points] $counts [expr {$distance + 0.7}]]

# Nets the groups tie into
proc port_net {name} {
    global block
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
set spare_clock [port_net clk_core]
set ring_clock [port_net clk_ring]
set ring_flops 0
set spare_scan_enable [port_net $scan_enable_port]

# Row segments and what the taps take of them, by the rows' y
set segments {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set site_step [[lindex [$block getRows] 0] getSpacing]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The free place nearest x in the row at y for a cell of this width
proc free_place {y x width} {
    global segments taken site_step
    for {set step 0} {$step < 2000} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_step}] [expr {$x - $step * $site_step}]] {
            set fits 0
            foreach segment [dict get $segments $y] {
                lassign $segment x0 x1
                if {$candidate >= $x0 && $candidate + $width <= $x1 && ($candidate - $x0) % $site_step == 0} {
                    set fits 1
                }
            }
            if {!$fits} {
                continue
            }
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    lassign $span x0 x1
                    if {$candidate < $x1 && $candidate + $width > $x0} {
                        set fits 0
                        break
                    }
                }
            }
            if {$fits} {
                dict lappend taken $y [list $candidate [expr {$candidate + $width}]]
                return $candidate
            }
        }
    }
    error "no free place in the row at [ord::dbu_to_microns $y] near [ord::dbu_to_microns $x]"
}

# Cells
# Each group takes two rows at its point, filled from its west end.
set points [lsort -real -index 1 [lsort -real -index 0 $points]]
set spare_cells {}
set group 0
foreach point $points {
    lassign $point x y
    set prefix [format "spare_g%02d" $group]
    set low [odb::dbNet_create $block ${prefix}_tie_low]
    set row_height_dbu [expr {round($row_height * $units)}]
    set first_row [expr {round((floor(($y - $core_bottom) / $row_height) * $row_height + $core_bottom) * $units)}]
    set row_y [list $first_row [expr {$first_row + $row_height_dbu}]]
    set start_x [expr {round(($core_left + round(($x - $group_half_x + 0.5 - $core_left) / $site_width) * $site_width) * $units)}]
    set cursor [list $start_x $start_x]
    set row 0
    foreach {kind master count} $spare_group {
        set cell [$db findMaster $master]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $cell ${prefix}_${kind}_$index]
            set y_dbu [lindex $row_y $row]
            set left [free_place $y_dbu [lindex $cursor $row] [$cell getWidth]]
            $inst setOrient [dict get $row_orients $y_dbu]
            $inst setLocation $left $y_dbu
            $inst setPlacementStatus FIRM
            lset cursor $row [expr {$left + [$cell getWidth]}]
            set row [expr {[lindex $cursor 0] - $start_x <= [lindex $cursor 1] - $start_x ? 0 : 1}]
            foreach mterm [$cell getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT"} {
                    continue
                }
                switch $pin {
                    CLK {[$inst findITerm CLK] connect $spare_clock}
                    SE {[$inst findITerm SE] connect $spare_scan_enable}
                    SI {}
                    default {[$inst findITerm $pin] connect $low}
                }
            }
            switch $kind {
                tielo {[$inst findITerm L] connect $low}
                flop {
                    set output [odb::dbNet_create $block ${prefix}_${kind}_${index}_output]
                    [$inst findITerm QN] connect $output
                    [$inst findITerm SI] connect $output
                }
            }
            lappend spare_cells $inst
        }
    }

    # The ring node's registers are on clk_ring, so the groups around it
    # carry a flop of that domain as well
    if {[inside $x $y $ring_box]} {
        set cell [$db findMaster [lindex $spare_group 1]]
        set inst [odb::dbInst_create $block $cell ${prefix}_ring_flop_0]
        set left [free_place [lindex $row_y 0] [lindex $cursor 0] [$cell getWidth]]
        $inst setOrient [dict get $row_orients [lindex $row_y 0]]
        $inst setLocation $left [lindex $row_y 0]
        $inst setPlacementStatus FIRM
        set output [odb::dbNet_create $block ${prefix}_ring_flop_0_output]
        [$inst findITerm CLK] connect $ring_clock
        [$inst findITerm SE] connect $spare_scan_enable
        [$inst findITerm D] connect $low
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        lappend spare_cells $inst
        incr ring_flops
    }
    $low setDoNotTouch 1
    incr group
}

# Fixed and kept from every repair. The flops are let go for the tree
# builder alone, which refuses a sink that is kept.
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
puts "Spares: [llength $spare_cells] cells in [llength $points] groups, $ring_flops of them clk_ring flops, fixed"
