include = "signoff/fbc_top.limits.toml"
name = "fbc_top-$revision"
design = "designs/fbc_top-$revision.json"

[vars]
revision = "base"

[files]
synth = "build/fbc_top-$revision/synth/fbc_top.v"
def = "build/fbc_top-$revision/final/fbc_top.def"
gds = "build/fbc_top-$revision/final/fbc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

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
lef = "build/fbc_lane-$revision/views/fbc_lane.lef"
gds = "build/fbc_lane-$revision/final/fbc_lane.gds"
lib = { slow = "build/fbc_lane-$revision/views/fbc_lane_slow.lib", typical = "build/fbc_lane-$revision/views/fbc_lane_typical.lib", fast = "build/fbc_lane-$revision/views/fbc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_awcache*", "axi_awprot*", "axi_wstrb*"]
reason = "fixed fields of every burst: two 32-byte INCR beats, normal non-cacheable bufferable, all bytes written"
