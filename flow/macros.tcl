# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] == $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend sorted [dict get $found $name]
    }
    return $sorted
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Symbol buffer banks
# The buffer SRAM's name gives its bank, either as a bank letter with the
# column as its last index, or as one index from 0 to 7 with bank B from 4 on.
set buffer_srams [instances_of fakeram_256x64]
if {[llength $buffer_srams] != 8} {
    error "expected 8 fakeram_256x64, found [llength $buffer_srams]"
}
set bank_slots {}
foreach inst $buffer_srams {
    set name [$inst getName]
    set indices [regexp -all -inline {[0-9]+} $name]
    if {[llength $indices] == 0} {
        error "no index in buffer SRAM name $name"
    }
    set index [lindex $indices end]
    if {[regexp -nocase {bank_?([ab])\M} $name -> letter]} {
        set bank [string toupper $letter]
        set column $index
    } else {
        set bank [expr {$index < 4 ? "A" : "B"}]
        set column [expr {$index % 4}]
    }
    if {[dict exists $bank_slots $bank$column] || $column > 3} {
        error "buffer SRAM $name does not fit bank $bank column $column"
    }
    dict set bank_slots $bank$column $inst
}

set buffer_master [[lindex $buffer_srams 0] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set column_pitch [expr {$buffer_width + $pin_channel}]
set north_y [snap_down [expr {$core_top - $buffer_height}] 0 $macro_step_y]
set south_y $core_bottom
puts [format "Macros: band between the banks %.2f um" [expr {$north_y - $south_y - $buffer_height}]]

# Pins of a mirrored buffer SRAM face east, toward the lane
for {set column 0} {$column < 4} {incr column} {
    set x [snap_down [expr {$core_left + $buffer_column_x + $column * $column_pitch}] $core_left $site_width]
    foreach {bank y} [list A $north_y B $south_y] {
        set inst [dict get $bank_slots $bank$column]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        puts [format "Macros: bank %s column %d %s at %.3f %.3f" $bank $column [$inst getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }

    # Keep global placement out of the pin channel
    set channel_left [expr {$x + $buffer_width + $macro_halo}]
    set channel_right [expr {$channel_left + $pin_channel - 2 * $macro_halo}]
    create_blockage -soft -region [list $channel_left $core_bottom $channel_right [expr {$south_y + $buffer_height}]]
    create_blockage -soft -region [list $channel_left $north_y $channel_right $core_top]
}
set buffer_block_right [expr {$x + $column_pitch}]

# Lane state SRAMs beside the lane, pins facing east
set state_srams [instances_of fakeram7_64x28]
if {[llength $state_srams] != 2} {
    error "expected 2 fakeram7_64x28, found [llength $state_srams]"
}
set state_height [ord::dbu_to_microns [[[lindex $state_srams 0] getMaster] getHeight]]
set middle [expr {($core_bottom + $core_top) / 2}]
set state_x [snap_down $buffer_block_right $core_left $site_width]
set state_y [list \
    [snap_down [expr {$middle + $state_sram_gap / 2}] 0 $macro_step_y] \
    [snap_down [expr {$middle - $state_sram_gap / 2 - $state_height}] 0 $macro_step_y]]
foreach inst $state_srams y $state_y {
    place_macro -macro_name [$inst getName] -location [list $state_x $y] -orientation MY
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "Macros: state %s at %.3f %.3f" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Band density cap
# In a narrow footprint the band between the banks carries the west to east
# routes on M2 and M4 beside its own logic, so its cells are held below the
# placement target there.
if {$band_max_density > 0} {
    set band_bottom [expr {$south_y + $buffer_height + $macro_halo}]
    set band_top [expr {$north_y - $macro_halo}]
    create_blockage -region [list [expr {$core_left + $buffer_column_x}] $band_bottom $buffer_block_right $band_top] \
        -max_density $band_max_density
    puts [format "Macros: band %.2f to %.2f um held to %d%% density" $band_bottom $band_top $band_max_density]
}
