# lander_pucch, scan shift mode (ps, fF)

# Both clocks come from the tester at 100 MHz in phase. Every scan chain keeps
# to one clock, and the paths between the clocks are covered at the end.

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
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
# Shift holds test mode and scan enable high for the whole mode, so every
# register takes its scan input, resets come straight from the pins and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Core ports, south and west and east edges
# The tester drives and strobes every port, so all of them get a budget of
# a fifth of the shift period.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n re_tdata[*] re_tuser[*] re_tvalid re_tlast slot_tdata[*] slot_tvalid rpt_tready}]
set core_outputs [get_ports {re_tready slot_tready rpt_tdata[*] rpt_tvalid rpt_tlast}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports and chain 16, north and south edges
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {rst_ring_n ring_in_data[*] ring_in_valid scan_in[16]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[16]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Paths between the clocks
# A path from one clock to the other ends at a scan flop's D pin or at a clock
# gate's enable, and shift uses neither. Every scan flop's SE comes from
# scan_en and every clock gate's test enable from scan_mode through buffers
# alone (scripts/check_scan_enable.py on the final netlist), so with both held
# high a flop loads SI alone and a gate stays open whatever its enable does.
# Their hold checks are false paths in this mode, so the two clock pins need
# no common phase for hold. Setup stays timed as the bound of these paths.
set core_flops [all_registers -clock clk_core -edge_triggered]
set ring_flops [all_registers -clock clk_ring -edge_triggered]

# D pins of the core's scan flops, from the ring node and the bridge's ring side
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins -of_objects $core_flops -filter "name == D"]

# D pins of the ring's scan flops, from the bridge's core side and rst_core_n
set_false_path -hold -from [get_clocks clk_core] -to [get_pins -of_objects $ring_flops -filter "name == D"]

# Clock gate enables, from the ring node to the user-table entry gates
set_false_path -hold -from [get_clocks clk_ring] \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
