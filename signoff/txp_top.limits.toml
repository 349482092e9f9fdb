# Mulhouse-TXP top: the specification's limits
kind = "block"
kit = "asap7"

# planned 13,000 cells of its own; ceiling at twice that
cells = 26000

[limits]
# 2% static drop per rail, shared 0.5% tile and 1.5% top
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# workload run of the top's testbench: 16 tiles at II = 8 (MULTIPLIERS = 10)
[[goal]]
figure = "bench_tracks_per_kcycle"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 40

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# die outline fixed at RTL freeze: 467.208 x 269.46 um (125,894 um2)
[[goal]]
figure = "die_area_um2"
max = 125900
