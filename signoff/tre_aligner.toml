include = "signoff/tre_aligner.limits.toml"
design = "designs/tre_aligner.json"

[files]
synth = "build/tre_aligner/1_synth.v"
odb = "build/tre_aligner/6_final.odb"
gds = "build/tre_aligner/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tre_aligner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_aligner.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
