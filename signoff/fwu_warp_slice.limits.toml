# Warp slice partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 44000                              # twice the slice estimate of 22,000

[limits]
ir_drop_pct = 1.0                          # the partition's share of 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 5.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
