# times in ps, loads in fF

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the frame buffer macros have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# scan_en held low, its paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# llr stream, west
set llr_inputs [get_ports {llr_valid llr_data[*] llr_cfg llr_last}]
set_input_delay {*}$outside -max 400 $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max 400 [get_ports llr_ready]
set_output_delay {*}$outside -min 0 [get_ports llr_ready]

# decoded stream, east
set_input_delay {*}$outside -max 355 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_status dec_last}]
set_output_delay {*}$outside -max 355 $dec_outputs
set_output_delay {*}$outside -min 0 $dec_outputs

# transmit pass-through, north to south
set tx_inputs [get_ports {tx_in_valid tx_in_data[*]}]
set_input_delay {*}$outside -max 490 $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs
set tx_outputs [get_ports {tx_out_valid tx_out_data[*]}]
set_output_delay {*}$outside -max 490 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
