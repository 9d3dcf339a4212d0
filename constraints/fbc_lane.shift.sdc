# vclk at the 100 MHz shift rate
create_clock -name vclk -period 10000 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# shift mode: scan_en is held high, so every flop loads its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the staging memories have only a typical view, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports rt_*]

# port budgets against the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]

# tile input, through one buffer of the top's west strip
set_input_delay {*}$outside -max 4050 [get_ports {in_valid in_data* in_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data* in_tag*}]
set_output_delay {*}$outside -max 4060 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# reconstructed tile, through the top's buffers to its east ports
set_output_delay {*}$outside -max 4200 [get_ports rt_*]
set_output_delay {*}$outside -min 0 [get_ports rt_*]

# coded words, to segment assembly beside the east edge
set_output_delay {*}$outside -max 6500 [get_ports {cw_valid cw_data* cw_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {cw_valid cw_data* cw_tag*}]
set_input_delay {*}$outside -max 6500 [get_ports cw_ready]
set_input_delay {*}$outside -min 0 [get_ports cw_ready]

# reset and scan, from the top's south ports
set_input_delay {*}$outside -max 4300 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 4300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
