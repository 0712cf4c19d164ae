# Pin placement
# Every signal pin keeps its place from release 1.0.1, so that both grades and
# both revisions fit the footprint that chips already place.

set block [ord::get_db_block]
set places [file join [file dirname [info script]] pin_places.tcl]
set placed {}
set handle [open $places]
foreach line [split [read $handle] \n] {
    if {[regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> name]} {
        if {[$block findBTerm $name] == "NULL"} {
            error "$places places $name, which is no port"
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
