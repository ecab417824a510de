# Hatfield-STSV top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
modes = ["func"]
period_ns = 16.02
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["rx*_valid", "rx*_sof", "rx*_beat"]
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = ["pol_valid", "pol_first", "pol_data"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["pol_ready"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["pre*_*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["rng*_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 360
