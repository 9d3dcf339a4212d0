kind = "block"
kit = "asap7"
# planned size: about 23,000 cells of its own, release 2.0's 17,400 with the 256-entry write queue
# and the second pair's free lists; the ceiling is twice the plan
cells = 46000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's 4 mW at full activity, scaled to 1.1 GHz, for each of the four write buffer
# memories
macro_mw.fakeram_256x128 = 4.4

# vclk: the 1.1 GHz grade in function, scan shift unchanged; the neighbours keep their port
# budgets in ns
[[timing.clock]]
name = ["vclk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["vclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# quadrant streams from the picture-quality engine, abutting on the west
[[timing.port]]
name = ["q*_ready"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["q*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# reconstructed tiles and status to the motion engine, across the east channel
[[timing.port]]
name = ["rt*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# AXI4 write port to the memory NoC
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# synchronous reset from the chip's reset controller
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

# scan ports, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["rt*", "sts_*", "axi_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload: one tile every two cycles on each lane
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 4.0

# reconstructed tile from west port to east port with the lane idle
[[goal]]
figure = "bench_recon_latency_cycles"
max = 10

# outline: the derivative's chip floorplan gives the top at most 200 x 258 um, the lanes' column and
# channels as in release 2.0
[[goal]]
figure = "die_area_um2"
max = 51600.5

# power of the top with its lanes on the sustained workload at TT and 0.909 ns: release 2.0's bound,
# 84.42 mW for the twolevel top, and 4.4 mW for each of the two added memories; the base top's own
# bound, 89.57 mW, is the project's
[[goal]]
figure = "power_mw"
max = 93.22

# margins as in release 1.2: setup for the hand-off parasitics, hold for flat timing and the views
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006
