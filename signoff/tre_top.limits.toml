kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[corner]]
name = "SS"
role = "slow"
rc = "max"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"

[[corner]]
name = "FF"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["spl_*"]
modes = ["func"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_throughput_gbps"
min = 272

# Outline at RTL freeze: the frozen RTL's placed area in four lanes at 49 to
# 50% and the aligner at 52 to 53% utilization, with 12 um channels
# (164,900 um2 at 50% and 53%, 167,800 um2 one point under each)
[[goal]]
figure = "die_area_um2"
max = 167800
