# vclk at 1.1 GHz: the second speed grade
create_clock -name vclk -period 909 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# function mode: scan_en is held low, so the scan multiplexers pass functional data and the clock
# gates follow their enables; shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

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

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]

# quadrant streams from the picture-quality engine
set_input_delay {*}$outside -max 400 [get_ports {q*_valid q*_data* q*_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {q*_valid q*_data* q*_tag*}]
set_output_delay {*}$outside -max 400 [get_ports q*_ready]
set_output_delay {*}$outside -min 0 [get_ports q*_ready]

# reconstructed tiles and status to the motion engine
set_output_delay {*}$outside -max 500 [get_ports {rt* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {rt* sts_*}]

# AXI4 write port to the memory NoC
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$outside -max 450 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 450 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
