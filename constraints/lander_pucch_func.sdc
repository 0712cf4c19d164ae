# lander_pucch, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test controls
# Scan shift and test mode are off in this mode, so the scan multiplexers,
# the reset bypass and the clock gates' test enables are held inactive.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# RE and slot streams, west edge
set core [at_mean_arrival clk_core]
set west_inputs [get_ports {re_tdata[*] re_tuser[*] re_tvalid re_tlast slot_tdata[*] slot_tvalid}]
set west_outputs [get_ports {re_tready slot_tready}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# Report stream, east edge
set_input_delay {*}$core -max 450 [get_ports rpt_tready]
set_input_delay {*}$core -min 0 [get_ports rpt_tready]
set_output_delay {*}$core -max 450 [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast}]
set_output_delay {*}$core -min 0 [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast}]

# Register ring, north edge
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan chains, south edge, with chain 16 on clk_ring
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Resets
# Both reset inputs are asynchronous and enter through two-flop synchronizers,
# so their paths get the crossing bound instead of a budget, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# The two clocks are asynchronous. Every path between them ends at a bridge
# synchronizer or at a register loaded only once the synchronized handshake
# has arrived. The far side loads the data once a request and holds it until
# the handshake falls, across a reset of either domain, so each path is
# bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The two clocks have no fixed phase, so a hold check between them has no
# meaning. The bound above covers these paths instead.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
