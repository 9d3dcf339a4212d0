include = ["signoff/fbc_top_deep.limits.toml", "signoff/fbc_top_deep.$revision.toml"]
name = "fbc_top_deep-$revision"
design = "designs/fbc_top_deep-$revision.json"

[vars]
revision = "base"

# release 2.1: the 1.1 GHz grade's top with a write buffer of two memory pairs, on a wider outline,
# over release 2.0's lanes
[files]
synth = "build/fbc_top_deep-$revision/synth/fbc_top.v"
def = "build/fbc_top_deep-$revision/final/fbc_top.def"
gds = "build/fbc_top_deep-$revision/final/fbc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_top_hs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

# three long stalls, each lane's segments counted at the ports against the buffer's capacity
[[extra_bench]]
top = "fbc_deep_reserve_tb"
files = ["build/deep/source/tb/fbc_model_pkg.sv", "build/deep/source/tb/fbc_stimulus_pkg.sv", "tests/deep/fbc_deep_env.sv",
  "tests/deep/fbc_deep_reserve_tb.sv"]
plusargs = ["+phase=0", "+phase=48"]

# resets that cut a write held by the memory system or live traffic, with the write valids low at
# edge A + 1 of each reset and after
[[extra_bench]]
top = "fbc_deep_axi_reset_tb"
files = ["build/deep/source/tb/fbc_model_pkg.sv", "build/deep/source/tb/fbc_stimulus_pkg.sv", "tests/deep/fbc_deep_env.sv",
  "tests/deep/fbc_deep_axi_reset_tb.sv"]
plusargs = ["+test=all"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fbc_lane"
lef = "build/fbc_lane_hs-$revision/views/fbc_lane.lef"
gds = "build/fbc_lane_hs-$revision/final/fbc_lane.gds"
lib = { slow = "build/fbc_lane_hs-$revision/views/fbc_lane_slow.lib", typical = "build/fbc_lane_hs-$revision/views/fbc_lane_typical.lib", fast = "build/fbc_lane_hs-$revision/views/fbc_lane_fast.lib" }

# the chip's bumps, VDD and VSS alternating on a 40 um grid, each fed at three points along the
# M9 strap under its 16 um pad, as printed by flow/floorplan_deep.py bumps
[power]
sources.VDD = [
  ["M9", 32.7, 23.0], ["M9", 32.7, 29.0], ["M9", 32.7, 35.0],
  ["M9", 112.7, 23.0], ["M9", 112.7, 29.0], ["M9", 112.7, 35.0],
  ["M9", 72.7, 63.0], ["M9", 72.7, 69.0], ["M9", 72.7, 75.0],
  ["M9", 152.7, 63.0], ["M9", 152.7, 69.0], ["M9", 152.7, 75.0],
  ["M9", 32.7, 103.0], ["M9", 32.7, 109.0], ["M9", 32.7, 115.0],
  ["M9", 112.7, 103.0], ["M9", 112.7, 109.0], ["M9", 112.7, 115.0],
  ["M9", 72.7, 143.0], ["M9", 72.7, 149.0], ["M9", 72.7, 155.0],
  ["M9", 152.7, 143.0], ["M9", 152.7, 149.0], ["M9", 152.7, 155.0],
  ["M9", 32.7, 183.0], ["M9", 32.7, 189.0], ["M9", 32.7, 195.0],
  ["M9", 112.7, 183.0], ["M9", 112.7, 189.0], ["M9", 112.7, 195.0],
  ["M9", 72.7, 223.0], ["M9", 72.7, 229.0], ["M9", 72.7, 235.0],
  ["M9", 152.7, 223.0], ["M9", 152.7, 229.0], ["M9", 152.7, 235.0],
]
sources.VSS = [
  ["M9", 69.3, 23.0], ["M9", 69.3, 29.0], ["M9", 69.3, 35.0],
  ["M9", 149.3, 23.0], ["M9", 149.3, 29.0], ["M9", 149.3, 35.0],
  ["M9", 29.3, 63.0], ["M9", 29.3, 69.0], ["M9", 29.3, 75.0],
  ["M9", 109.3, 63.0], ["M9", 109.3, 69.0], ["M9", 109.3, 75.0],
  ["M9", 69.3, 103.0], ["M9", 69.3, 109.0], ["M9", 69.3, 115.0],
  ["M9", 149.3, 103.0], ["M9", 149.3, 109.0], ["M9", 149.3, 115.0],
  ["M9", 29.3, 143.0], ["M9", 29.3, 149.0], ["M9", 29.3, 155.0],
  ["M9", 109.3, 143.0], ["M9", 109.3, 149.0], ["M9", 109.3, 155.0],
  ["M9", 69.3, 183.0], ["M9", 69.3, 189.0], ["M9", 69.3, 195.0],
  ["M9", 149.3, 183.0], ["M9", 149.3, 189.0], ["M9", 149.3, 195.0],
  ["M9", 29.3, 223.0], ["M9", 29.3, 229.0], ["M9", 29.3, 235.0],
  ["M9", 109.3, 223.0], ["M9", 109.3, 229.0], ["M9", 109.3, 235.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chains stitched after placement and ordered again after the clock tree"

[[allow]]
what = "constant_output"
names = ["axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_awcache*", "axi_awprot*", "axi_wstrb*"]
reason = "fixed fields of every burst: two 32-byte INCR beats, normal non-cacheable bufferable, all bytes written"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every segment starts on a 64-byte boundary, so the six low address bits are zero"
