kind = "block"
kit = "asap7"
# planned size from the trial synthesis: 13,000 cells (twolevel, three candidates);
# the size check allows 1.5 times this ceiling, set at twice the plan
cells = 26000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's 1.5 mW at full activity, scaled to 1.1 GHz
macro_mw.fakeregfile_64x64 = 1.65

# vclk: the 1.1 GHz grade in function, scan shift unchanged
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

# outline frozen with the RTL: 110 x 55 um, 2:1 east-west, 48% placed utilization of the twolevel lane
[[goal]]
figure = "die_area_um2"
min = 6049.5
max = 6050.5

# sustained workload: one tile every two cycles
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 4.0

# reconstructed tile from west port to east port with the lane idle
[[goal]]
figure = "bench_recon_latency_cycles"
max = 10

# power on the sustained workload at TT and 0.909 ns: release 1.2's energy per tile plus 10%,
# 13.47 mW x 1.1 x 1.1 for the twolevel lane; the base lane's own bound, 15.46 mW, is the project's
[[goal]]
figure = "power_mw"
max = 16.30

# margins as in release 1.2: setup for the hand-off parasitics, hold for flat timing and the views
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006
