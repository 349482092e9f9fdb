# Mulhouse-TXP tile with the negative-variance change: sign-off configuration
include = "signoff/txp_tile.limits.toml"
design = "build/eco/txp_tile_eco.json"

[files]
synth = "build/txp_tile/eco_synth/txp_tile.v"
def = "build/txp_tile/eco_final/txp_tile.def"
gds = "build/txp_tile/eco_final/txp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/txp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txp_tile_shift.sdc"]

# Port budgets of the tile budget document, against the registers' mean clock arrival:
# inputs 335 ps late and -20 ps early, outputs 325 ps late and -35 ps early. The scan links
# run from tile to tile and keep -40 ps and -65 ps early; the first entry that matches a
# port in a mode binds it.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [-0.040, 0.335]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.065, 0.325]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.020, 0.335]
output_ns = [-0.035, 0.325]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift mode the scan ports leave 4,000 ps each way to the top's scan wiring
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [-0.040, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.065, 4.0]

# The same budgets for the other ports in shift mode. The first entry that matches a port
# in a mode binds it, so this one stands after the scan ports' own.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.020, 0.335]
output_ns = [-0.035, 0.325]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after the floorplan"

# Power and drop on the random-track run, which keeps the MAC rows busy at full rate
# with four table loads in between
[power]
mode = "func"
workload = "test=random,seed=1"

# The change is made in metal on the routed base tile, with spare cells that the base already holds
[frozen]
start = "build/txp_tile/final/txp_tile.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only change on the routed tile of the base: the cells, their places, the fill, the pins and the outline stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change needs 14 nets: the two sign bits' outputs and the four eta touch outputs that gain or
# lose loads, the flag, the four gated touch bits, and the tie nets of the three clusters whose spares
# it takes
[[goal]]
figure = "nets_rerouted"
max = 14
