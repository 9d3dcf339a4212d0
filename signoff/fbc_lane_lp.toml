include = ["signoff/fbc_lane_lp.limits.toml", "signoff/fbc_lane_lp.$revision.toml"]
name = "fbc_lane_lp-$revision"
design = "designs/fbc_lane_lp-$revision.json"

[vars]
revision = "base"

# release 1.2: the release 1.1 lane laid out again for power, with spare cells
[files]
synth = "build/fbc_lane_lp-$revision/synth/fbc_lane.v"
def = "build/fbc_lane_lp-$revision/final/fbc_lane.def"
gds = "build/fbc_lane_lp-$revision/final/fbc_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# lane budgets, from the top's floorplan: the top's own budget plus its share of the path
[[timing.port]]
name = ["in_valid", "in_data*", "in_tag*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["rt_*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["cw_valid", "cw_data*", "cw_tag*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["cw_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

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
