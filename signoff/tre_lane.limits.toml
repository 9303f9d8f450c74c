kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeregfile_128x64 = 0.6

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
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
