# Metal revision logic alone, functional mode at the 1.1 GHz grade's period (ps, fF)

create_clock -name clk_core -period 909 [get_ports clk]

# Register outputs of the base come with their clock-to-output and a wire
# across the core. The bridge's read data comes late out of the register
# file's read multiplexer.
set_input_delay 150 -clock clk_core [get_ports {reset_second_stage_n request_seen_n acknowledge_n armed_n write_n address_n[*] data_3_n}]
set_input_delay 150 -clock clk_core [get_ports {report_valid_n word_mode_n}]
set_input_delay 500 -clock clk_core [get_ports read_data_base]
set_output_delay 100 -clock clk_core [all_outputs]

# Reset and scan mode are held in the function, as in the block's own
# constraints
set_case_analysis 0 [get_ports scan_mode]
set_false_path -from [get_ports rst_core_n]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
