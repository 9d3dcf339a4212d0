include = ["signoff/fbc_lane_hs.limits.toml", "signoff/fbc_lane_hs.$revision.toml"]
name = "fbc_lane_hs-$revision"
design = "designs/fbc_lane_hs-$revision.json"

[vars]
revision = "base"

# release 2.0: the 1.1 GHz grade of the lane, laid out again from release 1.3's RTL with the
# grade's timing patch
[files]
synth = "build/fbc_lane_hs-$revision/synth/fbc_lane.v"
def = "build/fbc_lane_hs-$revision/final/fbc_lane.def"
gds = "build/fbc_lane_hs-$revision/final/fbc_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_lane_hs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# lane budgets at 0.909 ns: the top's share of each path across the lane's edge, measured on the
# grade's trial tops and first tops (constraints/fbc_lane_hs.func.sdc gives each figure)
[[timing.port]]
name = ["in_valid"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["in_data*", "in_tag*"]
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["rt_*"]
modes = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["cw_valid", "cw_data*", "cw_tag*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["cw_ready"]
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.57]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rt_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chains stitched after placement and ordered again after the clock tree"

# the top's write buffer, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]
