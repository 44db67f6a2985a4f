# Result partition, D0 grade at 1.1 GHz: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                 # twice the planned 18,000

[limits]
ir_drop_pct = 0.8             # partition share of the 2% per rail

[routing]
top_layer = "M5"

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
