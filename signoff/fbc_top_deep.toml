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
  ["M9", 21.7, 23.0], ["M9", 21.7, 29.0], ["M9", 21.7, 35.0],
  ["M9", 101.7, 23.0], ["M9", 101.7, 29.0], ["M9", 101.7, 35.0],
  ["M9", 181.7, 23.0], ["M9", 181.7, 29.0], ["M9", 181.7, 35.0],
  ["M9", 61.7, 63.0], ["M9", 61.7, 69.0], ["M9", 61.7, 75.0],
  ["M9", 141.7, 63.0], ["M9", 141.7, 69.0], ["M9", 141.7, 75.0],
  ["M9", 21.7, 103.0], ["M9", 21.7, 109.0], ["M9", 21.7, 115.0],
  ["M9", 101.7, 103.0], ["M9", 101.7, 109.0], ["M9", 101.7, 115.0],
  ["M9", 181.7, 103.0], ["M9", 181.7, 109.0], ["M9", 181.7, 115.0],
  ["M9", 61.7, 143.0], ["M9", 61.7, 149.0], ["M9", 61.7, 155.0],
  ["M9", 141.7, 143.0], ["M9", 141.7, 149.0], ["M9", 141.7, 155.0],
  ["M9", 21.7, 183.0], ["M9", 21.7, 189.0], ["M9", 21.7, 195.0],
  ["M9", 101.7, 183.0], ["M9", 101.7, 189.0], ["M9", 101.7, 195.0],
  ["M9", 181.7, 183.0], ["M9", 181.7, 189.0], ["M9", 181.7, 195.0],
  ["M9", 61.7, 223.0], ["M9", 61.7, 229.0], ["M9", 61.7, 235.0],
  ["M9", 141.7, 223.0], ["M9", 141.7, 229.0], ["M9", 141.7, 235.0],
]
sources.VSS = [
  ["M9", 58.3, 23.0], ["M9", 58.3, 29.0], ["M9", 58.3, 35.0],
  ["M9", 138.3, 23.0], ["M9", 138.3, 29.0], ["M9", 138.3, 35.0],
  ["M9", 18.3, 63.0], ["M9", 18.3, 69.0], ["M9", 18.3, 75.0],
  ["M9", 98.3, 63.0], ["M9", 98.3, 69.0], ["M9", 98.3, 75.0],
  ["M9", 178.3, 63.0], ["M9", 178.3, 69.0], ["M9", 178.3, 75.0],
  ["M9", 58.3, 103.0], ["M9", 58.3, 109.0], ["M9", 58.3, 115.0],
  ["M9", 138.3, 103.0], ["M9", 138.3, 109.0], ["M9", 138.3, 115.0],
  ["M9", 18.3, 143.0], ["M9", 18.3, 149.0], ["M9", 18.3, 155.0],
  ["M9", 98.3, 143.0], ["M9", 98.3, 149.0], ["M9", 98.3, 155.0],
  ["M9", 178.3, 143.0], ["M9", 178.3, 149.0], ["M9", 178.3, 155.0],
  ["M9", 58.3, 183.0], ["M9", 58.3, 189.0], ["M9", 58.3, 195.0],
  ["M9", 138.3, 183.0], ["M9", 138.3, 189.0], ["M9", 138.3, 195.0],
  ["M9", 18.3, 223.0], ["M9", 18.3, 229.0], ["M9", 18.3, 235.0],
  ["M9", 98.3, 223.0], ["M9", 98.3, 229.0], ["M9", 98.3, 235.0],
  ["M9", 178.3, 223.0], ["M9", 178.3, 229.0], ["M9", 178.3, 235.0],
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
