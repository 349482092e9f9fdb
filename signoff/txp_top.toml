# Mulhouse-TXP top: sign-off configuration
include = "signoff/txp_top.limits.toml"
design = "designs/txp_top.json"
patience = 4

[files]
synth = "build/txp_top/synth/txp_top.v"
def = "build/txp_top/final/txp_top.def"
gds = "build/txp_top/final/txp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/txp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txp_top_shift.sdc"]

[[macro]]
name = "txp_tile"
lef = "build/txp_tile/views/txp_tile.lef"
gds = "build/txp_tile/final/txp_tile.gds"
lib = { slow = "build/txp_tile/views/txp_tile_ss.lib", typical = "build/txp_tile/views/txp_tile_tt.lib", fast = "build/txp_tile/views/txp_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after the floorplan"
