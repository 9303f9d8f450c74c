include = "signoff/tre_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tre_top/1_synth.v"
odb = "build/tre_top/6_final.odb"
gds = "build/tre_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "tre_lane"
lef = "build/tre_lane/tre_lane.lef"
gds = "build/tre_lane/6_final.gds"
lib = { slow = "build/tre_lane/tre_lane_SS.lib", typical = "build/tre_lane/tre_lane_TT.lib", fast = "build/tre_lane/tre_lane_FF.lib" }

[[macro]]
name = "tre_aligner"
lef = "build/tre_aligner/tre_aligner.lef"
gds = "build/tre_aligner/6_final.gds"
lib = { slow = "build/tre_aligner/tre_aligner_SS.lib", typical = "build/tre_aligner/tre_aligner_TT.lib", fast = "build/tre_aligner/tre_aligner_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
