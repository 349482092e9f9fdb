# Mulhouse-TXP tile: sign-off configuration
include = "signoff/txp_tile.limits.toml"
design = "designs/txp_tile.json"

[files]
synth = "build/txp_tile/synth/txp_tile.v"
def = "build/txp_tile/final/txp_tile.def"
gds = "build/txp_tile/final/txp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/txp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txp_tile_shift.sdc"]

# Tile port budgets, derived in the tile budget document from the clock
# arrival windows and the spine's wire delay
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after the floorplan"
