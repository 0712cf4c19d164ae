# Released footprint

# Outline
# The outline was frozen with the RTL at 53% and is kept, since the die area
# is a limit. Later netlists may fill it up to max_start_utilization: the
# netlist synthesized for 909 ps fills 53.5%, and the routed layout then
# stays near 61%, where the 1.0 GHz layouts routed clean.
set start_utilization 0.53
set max_start_utilization 0.55
set core_sites 4486

# SRAM columns
set buffer_column_x 35.0
set pin_channel 10.0

# Pins, at release 1.0.1's places
set pin_places pin_places.tcl
set pin_reference {}

# Placement
set band_max_density 0
set place_density 0.62

# Routed repair
# The chip's flat timing reads hold a few ps worse than the block alone, so
# the routed repair keeps 9 ps at the fast corner.
set routed_hold_margin 9
