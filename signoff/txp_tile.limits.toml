# Mulhouse-TXP tile: the specification's limits
kind = "block"
kit = "asap7"

# planned 30,000 cells; ceiling at twice that
cells = 60000

[limits]
# 2% static drop per rail, shared 0.5% tile and 1.5% top
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# tile outline fixed at RTL freeze: 2:1 at 58% starting utilization,
# 54.641 x 109.282 um (5,971.3 um2)
[[goal]]
figure = "die_area_um2"
max = 5972
