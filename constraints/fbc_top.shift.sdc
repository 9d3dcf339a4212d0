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

# the write buffer memories have only a typical view, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {rt* sts_* axi_*}]

# every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
