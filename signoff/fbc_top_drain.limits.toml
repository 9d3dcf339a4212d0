kind = "block"
kit = "asap7"
# planned size: release 2.1's 21,700 cells of its own and a few hundred for the faster write path;
# the ceiling is release 2.1's, twice its plan of 23,000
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

# outline: release 2.1's 182 x 258 um, which the chip floorplan now holds, with its pins
[[goal]]
figure = "die_area_um2"
max = 46956.5

# power of the top with its lanes on the sustained workload at TT and 0.909 ns, release 2.1's bound:
# the workload has no stall, so the faster drain adds nothing to it; the base top's own bound,
# 89.57 mW, is the project's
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
