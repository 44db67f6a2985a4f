# Slice top, D0 grade at 1.1 GHz: the specification's limits, with the top's own cells and IR share.
kind = "block"
kit = "asap7"
cells = 16000                 # twice the planned 8,000 of the top's own

[limits]
ir_drop_pct = 1.2             # top share of the 2% per rail

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.0545]

[[timing.clock]]
name = "pb_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "pl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pbi_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pbo_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]                      # words per core cycle times 1,000; 0.78 words per cycle carries 25 Gb/s at 1.0 GHz and above
figure = "bench_throughput_mwps"
min = 781.25

[[goal]]                      # core cycles from the last word to the verdict
figure = "bench_verdict_latency_cycles"
max = 20

[[goal]]                      # A0's outline, so the slice keeps its place in the chip
figure = "die_area_um2"
min = 109000
max = 112000
