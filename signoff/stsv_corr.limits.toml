# Hatfield-STSV correlator partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 16.02
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "bench_beat_rate_mbeat_s"
min = 70.0

# Outline at RTL freeze: 816.00 x 1,217.16 um at a starting utilization of 52 %
[[goal]]
figure = "die_area_um2"
max = 993300
