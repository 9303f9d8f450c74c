include = "signoff/tre_top.limits.toml"
design = "designs/tre_top_revb.json"
patience = 4

[files]
synth = "build/revb/tre_top/1_synth.v"
odb = "build/revb/tre_top/6_final.odb"
gds = "build/revb/tre_top/6_final.gds"

# METAL-ONLY CHANGE
# Revision B rewires spare cells of the frozen revision A layout. The lanes
# keep their revision A abstracts and timing views, and come in as their
# revision B layout.
[frozen]
start = "build/tre_top/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["V0", "M1"]
reason = "revision B changes metal from V1 up only, so that the masks through M1 are reused"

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

# PORT BUDGETS BEYOND THE LOCKED ONES
# Ready inputs of the output streams and the ingress handshake outputs
[[timing.port]]
name = ["egr_ready"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["spl_ready"]
modes = ["func"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = ["ing_ready", "ing_fill_warn"]
modes = ["func"]
output_ns = [0.0, 0.376]

# Scan ports get a quarter of the period in both modes
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 25]
output_pct = [0, 25]

# Shift keeps the functional budgets in ns at its 10 ns period
[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["egr_ready"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["egr_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["spl_*"]
modes = ["shift"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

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
gds = "build/revb/tre_lane/6_final.gds"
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

# CLOCK DOMAIN CROSSINGS
# Each ring access moves to core_clk by a request and acknowledge handshake
# on two-flop synchronizers. Address, data and response are held while
# they cross.
[[crossing]]
scheme = "synchroniser"
from = ["cross_req_reg", "cross_ack_reg"]
reason = "request and acknowledge toggles of the ring node's handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.u_stage1", "u_reset.u_ring_sync.u_stage2"]
reason = "asynchronous ring reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.u_stage1", "u_reset.u_core_sync.u_stage2"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset.u_core_sync.u_stage2"]
reason = "the core reset, synchronized into ring_clk, so that ring accesses get an error response while the core is held in reset"

[[crossing]]
scheme = "qualified"
from = ["cross_addr[*]_reg", "cross_wdata[*]_reg", "cross_write_reg"]
to = ["u_regs.addr_q[*]_reg", "u_regs.wdata_q[*]_reg", "u_regs.write_q_reg"]
reason = "held by the ring node from the request toggle to the acknowledge, and sampled in core_clk once the request synchronizer has passed the toggle"

[[crossing]]
scheme = "qualified"
from = ["cross_rdata[*]_reg", "cross_code[*]_reg"]
to = ["u_ring_node.rdata_q[*]_reg", "u_ring_node.code_q[*]_reg"]
reason = "held by the core side from the acknowledge toggle on, and sampled in ring_clk once the acknowledge synchronizer has passed the toggle"
