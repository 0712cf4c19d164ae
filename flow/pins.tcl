# Pin placement
# Every signal pin keeps its place from release 1.0.1, so that both grades and
# all revisions fit the footprint that chips already place. A footprint with
# a pin reference moves the east pins with the east edge, and the north and
# south pins with the SRAM block's east edge, by whole tracks.

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_die_width [ord::dbu_to_microns [$die xMax]]
set pin_die_height [ord::dbu_to_microns [$die yMax]]
set places [file join [file dirname [info script]] $pin_places]

if {[llength $pin_reference] > 0} {
    set track_pitch [dict get $pin_reference track_pitch]
    set east_shift [expr {$pin_die_width - [dict get $pin_reference die_width]}]
    set edge_shift [expr {int(($buffer_block_right - [dict get $pin_reference block_right]) / $track_pitch) * $track_pitch}]
    puts [format "Pins: east edge moved by %.3f um, north and south pins by %.3f um" $east_shift $edge_shift]
}

proc moved_pin {line} {
    global pin_reference pin_die_width pin_die_height east_shift edge_shift
    if {![regexp {^(.*-location \{)([-0-9.]+) ([-0-9.]+)(\}.*)$} $line -> head x y tail]} {
        error "no location in: $line"
    }
    set reference_width [dict get $pin_reference die_width]
    if {$x < 1.0} {
        set shift 0.0
    } elseif {$x > $reference_width - 1.0} {
        set shift $east_shift
    } elseif {$y < 1.0 || $y > $pin_die_height - 1.0} {
        set shift $edge_shift
    } else {
        error "pin inside the die: $line"
    }
    set x [expr {$x + $shift}]
    if {$x < 0.0 || $x > $pin_die_width} {
        error "pin moved outside the die: $line"
    }
    return [format "%s%.3f %s%s" $head $x $y $tail]
}

set placed {}
set handle [open $places]
foreach line [split [read $handle] \n] {
    if {[regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> name]} {
        if {[$block findBTerm $name] == "NULL"} {
            error "$places places $name, which is no port"
        }
        if {[llength $pin_reference] > 0} {
            set line [moved_pin $line]
        }
        eval $line
        dict set placed $name 1
    } elseif {$line != "" && ![string match "#*" $line]} {
        error "$places: unread line: $line"
    }
}
close $handle

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no place in $places"
    }
}
puts "Pins: [dict size $placed] signal pins placed from [file tail $places]"
