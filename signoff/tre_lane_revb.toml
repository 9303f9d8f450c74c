include = "signoff/tre_lane.limits.toml"
design = "designs/tre_lane_revb.json"

[files]
synth = "build/revb/tre_lane/1_synth.v"
odb = "build/revb/tre_lane/6_final.odb"
gds = "build/revb/tre_lane/6_final.gds"

# METAL-ONLY CHANGE
# Revision B rewires spare cells of the frozen revision A layout
[frozen]
start = "build/tre_lane/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["V0", "M1", "M6"]
reason = "revision B changes metal from V1 up only, so that the masks through M1 are reused, and leaves M6 to the top, which routes over the lane around its own M6 wires"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Partition ports land in a flop on both sides, and 60% of the period is
# left to the top's wiring and its own flop. The grants leave flops of the
# top's egress arbiter and fan out to the whole output register inside, so
# they keep 55% inside.
[[timing.port]]
name = ["*"]
input_pct = [0, 45]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_rst_n", "scan_en", "test_mode", "scan_in*", "csr_*", "in_*"]
input_pct = [0, 60]

[[mode]]
name = "func"
sdc = ["constraints/tre_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words, so the two byte-offset bits of the address are not decoded"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets are synchronous and its clock gates take scan_en as test enable, so no logic here needs test mode; the port keeps the partitions' test interface alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
