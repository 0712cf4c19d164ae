# Compact derivative: the released height and 10% less die area

# Outline
# 4,029 sites give a die of 221.89 x 125.55 um (27,858 um2), which the
# netlist and its spare cells fill to 60.4% at the start.
set start_utilization 0.604
set max_start_utilization 0.615
set core_sites 4029

# SRAM columns
# The west gives 1 um and each pin channel 0.3 um; the east takes the rest
# of the 24.7 um. Columns snap to sites, so channels come out 9.63 to
# 9.69 um, and each still holds a spare group.
set buffer_column_x 34.0
set pin_channel 9.65

# Pins
# West pins as released, east pins moved with the east edge, north and south
# pins kept at their distance from the SRAM block's east edge.
set pin_places pin_places.tcl
set pin_reference {die_width 246.564 block_right 144.008 track_pitch 0.048}

# Placement
set band_max_density 65
# The placer finds the netlist needs a density of 0.685 here (0.584 in the
# released footprint, at a target of 0.62), so the target keeps that headroom.
set place_density 0.77

# Routed repair
# Sign-off lands a little under the routed margin, and the chip is promised
# +9.0 ps at the fast corner.
set routed_hold_margin 12
