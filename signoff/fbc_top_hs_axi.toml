include = ["signoff/fbc_top_hs.limits.toml", "signoff/fbc_top_hs.$revision.toml"]
name = "fbc_top_hs_axi-$revision"
design = "designs/fbc_top_hs_axi-$revision.json"

[vars]
revision = "base"

# release 2.0.1: the RTL with the AXI valids gated at the ports synthesized, and release 2.0's
# routed top changed on its spare cells, over the grade's lanes
[files]
synth = "build/fbc_top_hs_axi-$revision/synth/fbc_top.v"
def = "build/fbc_top_hs_axi-$revision/final/fbc_top.def"
gds = "build/fbc_top_hs_axi-$revision/final/fbc_top.gds"

# release 2.0's routed top: only wires and vias change, so every cell keeps its place and size
[frozen]
start = "build/fbc_top_hs-$revision/final/fbc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
# the change's wires and vias reach from the spare cells' pins on M1 to the nets that it joins; the
# power layers above stay
layers = ["V7", "M8", "V8", "M9"]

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
# M9 strap under its 16 um pad, as printed by flow/floorplan.py bumps
[power]
sources.VDD = [
  ["M9", 22.7, 23.0], ["M9", 22.7, 29.0], ["M9", 22.7, 35.0],
  ["M9", 102.7, 23.0], ["M9", 102.7, 29.0], ["M9", 102.7, 35.0],
  ["M9", 62.7, 63.0], ["M9", 62.7, 69.0], ["M9", 62.7, 75.0],
  ["M9", 142.7, 63.0], ["M9", 142.7, 69.0], ["M9", 142.7, 75.0],
  ["M9", 22.7, 103.0], ["M9", 22.7, 109.0], ["M9", 22.7, 115.0],
  ["M9", 102.7, 103.0], ["M9", 102.7, 109.0], ["M9", 102.7, 115.0],
  ["M9", 62.7, 143.0], ["M9", 62.7, 149.0], ["M9", 62.7, 155.0],
  ["M9", 142.7, 143.0], ["M9", 142.7, 149.0], ["M9", 142.7, 155.0],
  ["M9", 22.7, 183.0], ["M9", 22.7, 189.0], ["M9", 22.7, 195.0],
  ["M9", 102.7, 183.0], ["M9", 102.7, 189.0], ["M9", 102.7, 195.0],
  ["M9", 62.7, 223.0], ["M9", 62.7, 229.0], ["M9", 62.7, 235.0],
  ["M9", 142.7, 223.0], ["M9", 142.7, 229.0], ["M9", 142.7, 235.0],
]
sources.VSS = [
  ["M9", 59.3, 23.0], ["M9", 59.3, 29.0], ["M9", 59.3, 35.0],
  ["M9", 139.3, 23.0], ["M9", 139.3, 29.0], ["M9", 139.3, 35.0],
  ["M9", 19.3, 63.0], ["M9", 19.3, 69.0], ["M9", 19.3, 75.0],
  ["M9", 99.3, 63.0], ["M9", 99.3, 69.0], ["M9", 99.3, 75.0],
  ["M9", 59.3, 103.0], ["M9", 59.3, 109.0], ["M9", 59.3, 115.0],
  ["M9", 139.3, 103.0], ["M9", 139.3, 109.0], ["M9", 139.3, 115.0],
  ["M9", 19.3, 143.0], ["M9", 19.3, 149.0], ["M9", 19.3, 155.0],
  ["M9", 99.3, 143.0], ["M9", 99.3, 149.0], ["M9", 99.3, 155.0],
  ["M9", 59.3, 183.0], ["M9", 59.3, 189.0], ["M9", 59.3, 195.0],
  ["M9", 139.3, 183.0], ["M9", 139.3, 189.0], ["M9", 139.3, 195.0],
  ["M9", 19.3, 223.0], ["M9", 19.3, 229.0], ["M9", 19.3, 235.0],
  ["M9", 99.3, 223.0], ["M9", 99.3, 229.0], ["M9", 99.3, 235.0],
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

# resets that cut a write held by the memory system or live traffic, with the write valids low at
# edge A + 1 of each reset and after
[[extra_bench]]
top = "fbc_deep_axi_reset_tb"
files = ["build/hs/source/tb/fbc_model_pkg.sv", "build/hs/source/tb/fbc_stimulus_pkg.sv", "tests/deep/fbc_deep_env.sv",
  "tests/deep/fbc_deep_axi_reset_tb.sv"]
plusargs = ["+test=all"]

# the change's own figures: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the change touches, 14 to 16 a revision with the reset net's repeater; the own net
# check holds each revision to its own list
[[goal]]
figure = "nets_rerouted"
max = 16
