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

# Each front end forwards its own clock with the samples, and only the partitions
# register them, so these inputs count from the clock pin
[[timing.port]]
name = ["rx*_valid", "rx*_sof", "rx*_beat"]
modes = ["func"]
input_ns = [0.0, 6.4]
against = "pin"

[[timing.port]]
name = ["pol_valid", "pol_first", "pol_frame", "pol_data"]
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

# In shift the tester clocks each sample chain on its rxN_clk pin, and the chain's
# registers and the front-end inputs lie only inside the partitions
[[timing.port]]
name = ["rx*_valid", "rx*_sof", "rx*_beat", "rx*_rst_n", "scan_in[4]", "scan_in[9]", "scan_in[14]", "scan_in[19]", "scan_out[4]", "scan_out[9]", "scan_out[14]", "scan_out[19]"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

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

# Outline at RTL freeze: 3,354.24 x 1,474.20 um at a starting utilization of 52 %
[[goal]]
figure = "die_area_um2"
max = 4945000
