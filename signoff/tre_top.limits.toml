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
