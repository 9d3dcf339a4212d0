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

# the staging memories have only a typical view, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports rt_*]

# port budgets against the mean clock arrival at the lane's registers; at 0.909 ns each is the top's
# share of the path across the lane's edge as flow/lane_budgets.tcl measured it on routed tops at
# 0.909 ns: two trials (both revisions; release 1.3's netlists, and the same RTL synthesized at
# 0.909 ns) and the grade's first tops, the worst of the six, rounded up to 5 ps with at least 5 ps
# to spare
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]

# tile input, through one buffer of the top's west strip: valid 481 ps, data and tag 523 ps measured
# 422 ps measured

# reconstructed tile, through the top's buffers to its east ports: 601 ps measured with the start of
# frame decoded in the top

# coded words, to segment assembly beside the east edge: 463 ps measured
# 466 ps measured

# reset, from the top's south port to the lane's reset register at its pin: 684 ps measured

# scan, from the top's south ports and the lanes beside: 609 and 565 ps measured
