# Mulhouse-TXP top over the tile with the negative-variance change: sign-off configuration
include = "signoff/txp_top.limits.toml"
design = "build/eco/txp_top_eco.json"
patience = 4

[files]
synth = "build/txp_top/synth/txp_top.v"
def = "build/txp_top/eco_final/txp_top.def"
gds = "build/txp_top/eco_final/txp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/txp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txp_top_shift.sdc"]

[[macro]]
name = "txp_tile"
lef = "build/txp_tile/eco_views/txp_tile.lef"
gds = "build/txp_tile/eco_final/txp_tile.gds"
lib = { slow = "build/txp_tile/eco_views/txp_tile_ss.lib", typical = "build/txp_tile/eco_views/txp_tile_tt.lib", fast = "build/txp_tile/eco_views/txp_tile_ff.lib" }

# The extreme track bench judged at the top's ports alone, so that the mutant runs on the netlist can
# use it: every tile's result flags each set by one result alone, each record checked against the model
[[extra_bench]]
top = "txp_top_extremes_ports_tb"
files = ["build/eco/tree/tb/txp_ref_pkg.sv", "tests/extremes/txp_top_extremes_ports_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after the floorplan"

# Resets, each into the first stage of its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset input, synchronized to clk before any register uses it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage"]
modes = ["func"]
reason = "asynchronous ring reset input, synchronized to ring_clk before any register uses it"

# Ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.core_reset_flag", "u_ring_bridge.ring_reset_ack", "u_ring_bridge.answer_toggle",
        "u_ring_bridge.ring_reset_flag", "u_ring_bridge.core_reset_ack", "u_ring_bridge.request_toggle"]
reason = "toggle request and acknowledge and the carried resets of the ring bridge, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.request_write", "u_ring_bridge.request_addr", "u_ring_bridge.request_wdata"]
reason = "held request words, sampled in the core domain only once the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_data"]
reason = "held response word, sampled in the ring domain only once the answer toggle has passed its synchronizer"

# Scan inputs in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data reaches only the tiles' scan inputs, which scan_en low deselects in every flip-flop; the shift mode times it against clk"

[power]
mode = "func"
# Feed points under the supply bumps, 16 um pads on a 50 um grid for each rail,
# VSS offset by half a pitch: five points along each M9 strap that a pad
# covers, 3.2 um apart
sources.VDD = [
  ["M9", 18.9, 18.6], ["M9", 18.9, 21.8], ["M9", 18.9, 25], ["M9", 18.9, 28.2], ["M9", 18.9, 31.4],
  ["M9", 29.7, 18.6], ["M9", 29.7, 21.8], ["M9", 29.7, 25], ["M9", 29.7, 28.2], ["M9", 29.7, 31.4],
  ["M9", 72.9, 18.6], ["M9", 72.9, 21.8], ["M9", 72.9, 25], ["M9", 72.9, 28.2], ["M9", 72.9, 31.4],
  ["M9", 126.9, 18.6], ["M9", 126.9, 21.8], ["M9", 126.9, 25], ["M9", 126.9, 28.2], ["M9", 126.9, 31.4],
  ["M9", 170.1, 18.6], ["M9", 170.1, 21.8], ["M9", 170.1, 25], ["M9", 170.1, 28.2], ["M9", 170.1, 31.4],
  ["M9", 180.9, 18.6], ["M9", 180.9, 21.8], ["M9", 180.9, 25], ["M9", 180.9, 28.2], ["M9", 180.9, 31.4],
  ["M9", 224.1, 18.6], ["M9", 224.1, 21.8], ["M9", 224.1, 25], ["M9", 224.1, 28.2], ["M9", 224.1, 31.4],
  ["M9", 267.3, 18.6], ["M9", 267.3, 21.8], ["M9", 267.3, 25], ["M9", 267.3, 28.2], ["M9", 267.3, 31.4],
  ["M9", 278.1, 18.6], ["M9", 278.1, 21.8], ["M9", 278.1, 25], ["M9", 278.1, 28.2], ["M9", 278.1, 31.4],
  ["M9", 321.3, 18.6], ["M9", 321.3, 21.8], ["M9", 321.3, 25], ["M9", 321.3, 28.2], ["M9", 321.3, 31.4],
  ["M9", 332.1, 18.6], ["M9", 332.1, 21.8], ["M9", 332.1, 25], ["M9", 332.1, 28.2], ["M9", 332.1, 31.4],
  ["M9", 375.3, 18.6], ["M9", 375.3, 21.8], ["M9", 375.3, 25], ["M9", 375.3, 28.2], ["M9", 375.3, 31.4],
  ["M9", 418.5, 18.6], ["M9", 418.5, 21.8], ["M9", 418.5, 25], ["M9", 418.5, 28.2], ["M9", 418.5, 31.4],
  ["M9", 429.3, 18.6], ["M9", 429.3, 21.8], ["M9", 429.3, 25], ["M9", 429.3, 28.2], ["M9", 429.3, 31.4],
  ["M9", 18.9, 68.6], ["M9", 18.9, 71.8], ["M9", 18.9, 75], ["M9", 18.9, 78.2], ["M9", 18.9, 81.4],
  ["M9", 29.7, 68.6], ["M9", 29.7, 71.8], ["M9", 29.7, 75], ["M9", 29.7, 78.2], ["M9", 29.7, 81.4],
  ["M9", 72.9, 68.6], ["M9", 72.9, 71.8], ["M9", 72.9, 75], ["M9", 72.9, 78.2], ["M9", 72.9, 81.4],
  ["M9", 126.9, 68.6], ["M9", 126.9, 71.8], ["M9", 126.9, 75], ["M9", 126.9, 78.2], ["M9", 126.9, 81.4],
  ["M9", 170.1, 68.6], ["M9", 170.1, 71.8], ["M9", 170.1, 75], ["M9", 170.1, 78.2], ["M9", 170.1, 81.4],
  ["M9", 180.9, 68.6], ["M9", 180.9, 71.8], ["M9", 180.9, 75], ["M9", 180.9, 78.2], ["M9", 180.9, 81.4],
  ["M9", 224.1, 68.6], ["M9", 224.1, 71.8], ["M9", 224.1, 75], ["M9", 224.1, 78.2], ["M9", 224.1, 81.4],
  ["M9", 267.3, 68.6], ["M9", 267.3, 71.8], ["M9", 267.3, 75], ["M9", 267.3, 78.2], ["M9", 267.3, 81.4],
  ["M9", 278.1, 68.6], ["M9", 278.1, 71.8], ["M9", 278.1, 75], ["M9", 278.1, 78.2], ["M9", 278.1, 81.4],
  ["M9", 321.3, 68.6], ["M9", 321.3, 71.8], ["M9", 321.3, 75], ["M9", 321.3, 78.2], ["M9", 321.3, 81.4],
  ["M9", 332.1, 68.6], ["M9", 332.1, 71.8], ["M9", 332.1, 75], ["M9", 332.1, 78.2], ["M9", 332.1, 81.4],
  ["M9", 375.3, 68.6], ["M9", 375.3, 71.8], ["M9", 375.3, 75], ["M9", 375.3, 78.2], ["M9", 375.3, 81.4],
  ["M9", 418.5, 68.6], ["M9", 418.5, 71.8], ["M9", 418.5, 75], ["M9", 418.5, 78.2], ["M9", 418.5, 81.4],
  ["M9", 429.3, 68.6], ["M9", 429.3, 71.8], ["M9", 429.3, 75], ["M9", 429.3, 78.2], ["M9", 429.3, 81.4],
  ["M9", 18.9, 118.6], ["M9", 18.9, 121.8], ["M9", 18.9, 125], ["M9", 18.9, 128.2], ["M9", 18.9, 131.4],
  ["M9", 29.7, 118.6], ["M9", 29.7, 121.8], ["M9", 29.7, 125], ["M9", 29.7, 128.2], ["M9", 29.7, 131.4],
  ["M9", 72.9, 118.6], ["M9", 72.9, 121.8], ["M9", 72.9, 125], ["M9", 72.9, 128.2], ["M9", 72.9, 131.4],
  ["M9", 126.9, 118.6], ["M9", 126.9, 121.8], ["M9", 126.9, 125], ["M9", 126.9, 128.2], ["M9", 126.9, 131.4],
  ["M9", 170.1, 118.6], ["M9", 170.1, 121.8], ["M9", 170.1, 125], ["M9", 170.1, 128.2], ["M9", 170.1, 131.4],
  ["M9", 180.9, 118.6], ["M9", 180.9, 121.8], ["M9", 180.9, 125], ["M9", 180.9, 128.2], ["M9", 180.9, 131.4],
  ["M9", 224.1, 118.6], ["M9", 224.1, 121.8], ["M9", 224.1, 125], ["M9", 224.1, 128.2], ["M9", 224.1, 131.4],
  ["M9", 267.3, 118.6], ["M9", 267.3, 121.8], ["M9", 267.3, 125], ["M9", 267.3, 128.2], ["M9", 267.3, 131.4],
  ["M9", 278.1, 118.6], ["M9", 278.1, 121.8], ["M9", 278.1, 125], ["M9", 278.1, 128.2], ["M9", 278.1, 131.4],
  ["M9", 321.3, 118.6], ["M9", 321.3, 121.8], ["M9", 321.3, 125], ["M9", 321.3, 128.2], ["M9", 321.3, 131.4],
  ["M9", 332.1, 118.6], ["M9", 332.1, 121.8], ["M9", 332.1, 125], ["M9", 332.1, 128.2], ["M9", 332.1, 131.4],
  ["M9", 375.3, 118.6], ["M9", 375.3, 121.8], ["M9", 375.3, 125], ["M9", 375.3, 128.2], ["M9", 375.3, 131.4],
  ["M9", 418.5, 118.6], ["M9", 418.5, 121.8], ["M9", 418.5, 125], ["M9", 418.5, 128.2], ["M9", 418.5, 131.4],
  ["M9", 429.3, 118.6], ["M9", 429.3, 121.8], ["M9", 429.3, 125], ["M9", 429.3, 128.2], ["M9", 429.3, 131.4],
  ["M9", 18.9, 168.6], ["M9", 18.9, 171.8], ["M9", 18.9, 175], ["M9", 18.9, 178.2], ["M9", 18.9, 181.4],
  ["M9", 29.7, 168.6], ["M9", 29.7, 171.8], ["M9", 29.7, 175], ["M9", 29.7, 178.2], ["M9", 29.7, 181.4],
  ["M9", 72.9, 168.6], ["M9", 72.9, 171.8], ["M9", 72.9, 175], ["M9", 72.9, 178.2], ["M9", 72.9, 181.4],
  ["M9", 126.9, 168.6], ["M9", 126.9, 171.8], ["M9", 126.9, 175], ["M9", 126.9, 178.2], ["M9", 126.9, 181.4],
  ["M9", 170.1, 168.6], ["M9", 170.1, 171.8], ["M9", 170.1, 175], ["M9", 170.1, 178.2], ["M9", 170.1, 181.4],
  ["M9", 180.9, 168.6], ["M9", 180.9, 171.8], ["M9", 180.9, 175], ["M9", 180.9, 178.2], ["M9", 180.9, 181.4],
  ["M9", 224.1, 168.6], ["M9", 224.1, 171.8], ["M9", 224.1, 175], ["M9", 224.1, 178.2], ["M9", 224.1, 181.4],
  ["M9", 267.3, 168.6], ["M9", 267.3, 171.8], ["M9", 267.3, 175], ["M9", 267.3, 178.2], ["M9", 267.3, 181.4],
  ["M9", 278.1, 168.6], ["M9", 278.1, 171.8], ["M9", 278.1, 175], ["M9", 278.1, 178.2], ["M9", 278.1, 181.4],
  ["M9", 321.3, 168.6], ["M9", 321.3, 171.8], ["M9", 321.3, 175], ["M9", 321.3, 178.2], ["M9", 321.3, 181.4],
  ["M9", 332.1, 168.6], ["M9", 332.1, 171.8], ["M9", 332.1, 175], ["M9", 332.1, 178.2], ["M9", 332.1, 181.4],
  ["M9", 375.3, 168.6], ["M9", 375.3, 171.8], ["M9", 375.3, 175], ["M9", 375.3, 178.2], ["M9", 375.3, 181.4],
  ["M9", 418.5, 168.6], ["M9", 418.5, 171.8], ["M9", 418.5, 175], ["M9", 418.5, 178.2], ["M9", 418.5, 181.4],
  ["M9", 429.3, 168.6], ["M9", 429.3, 171.8], ["M9", 429.3, 175], ["M9", 429.3, 178.2], ["M9", 429.3, 181.4],
  ["M9", 18.9, 218.6], ["M9", 18.9, 221.8], ["M9", 18.9, 225], ["M9", 18.9, 228.2], ["M9", 18.9, 231.4],
  ["M9", 29.7, 218.6], ["M9", 29.7, 221.8], ["M9", 29.7, 225], ["M9", 29.7, 228.2], ["M9", 29.7, 231.4],
  ["M9", 72.9, 218.6], ["M9", 72.9, 221.8], ["M9", 72.9, 225], ["M9", 72.9, 228.2], ["M9", 72.9, 231.4],
  ["M9", 126.9, 218.6], ["M9", 126.9, 221.8], ["M9", 126.9, 225], ["M9", 126.9, 228.2], ["M9", 126.9, 231.4],
  ["M9", 170.1, 218.6], ["M9", 170.1, 221.8], ["M9", 170.1, 225], ["M9", 170.1, 228.2], ["M9", 170.1, 231.4],
  ["M9", 180.9, 218.6], ["M9", 180.9, 221.8], ["M9", 180.9, 225], ["M9", 180.9, 228.2], ["M9", 180.9, 231.4],
  ["M9", 224.1, 218.6], ["M9", 224.1, 221.8], ["M9", 224.1, 225], ["M9", 224.1, 228.2], ["M9", 224.1, 231.4],
  ["M9", 267.3, 218.6], ["M9", 267.3, 221.8], ["M9", 267.3, 225], ["M9", 267.3, 228.2], ["M9", 267.3, 231.4],
  ["M9", 278.1, 218.6], ["M9", 278.1, 221.8], ["M9", 278.1, 225], ["M9", 278.1, 228.2], ["M9", 278.1, 231.4],
  ["M9", 321.3, 218.6], ["M9", 321.3, 221.8], ["M9", 321.3, 225], ["M9", 321.3, 228.2], ["M9", 321.3, 231.4],
  ["M9", 332.1, 218.6], ["M9", 332.1, 221.8], ["M9", 332.1, 225], ["M9", 332.1, 228.2], ["M9", 332.1, 231.4],
  ["M9", 375.3, 218.6], ["M9", 375.3, 221.8], ["M9", 375.3, 225], ["M9", 375.3, 228.2], ["M9", 375.3, 231.4],
  ["M9", 418.5, 218.6], ["M9", 418.5, 221.8], ["M9", 418.5, 225], ["M9", 418.5, 228.2], ["M9", 418.5, 231.4],
  ["M9", 429.3, 218.6], ["M9", 429.3, 221.8], ["M9", 429.3, 225], ["M9", 429.3, 228.2], ["M9", 429.3, 231.4],
]
sources.VSS = [
  ["M9", 45.9, 43.6], ["M9", 45.9, 46.8], ["M9", 45.9, 50], ["M9", 45.9, 53.2], ["M9", 45.9, 56.4],
  ["M9", 56.7, 43.6], ["M9", 56.7, 46.8], ["M9", 56.7, 50], ["M9", 56.7, 53.2], ["M9", 56.7, 56.4],
  ["M9", 99.9, 43.6], ["M9", 99.9, 46.8], ["M9", 99.9, 50], ["M9", 99.9, 53.2], ["M9", 99.9, 56.4],
  ["M9", 143.1, 43.6], ["M9", 143.1, 46.8], ["M9", 143.1, 50], ["M9", 143.1, 53.2], ["M9", 143.1, 56.4],
  ["M9", 153.9, 43.6], ["M9", 153.9, 46.8], ["M9", 153.9, 50], ["M9", 153.9, 53.2], ["M9", 153.9, 56.4],
  ["M9", 197.1, 43.6], ["M9", 197.1, 46.8], ["M9", 197.1, 50], ["M9", 197.1, 53.2], ["M9", 197.1, 56.4],
  ["M9", 207.9, 43.6], ["M9", 207.9, 46.8], ["M9", 207.9, 50], ["M9", 207.9, 53.2], ["M9", 207.9, 56.4],
  ["M9", 251.1, 43.6], ["M9", 251.1, 46.8], ["M9", 251.1, 50], ["M9", 251.1, 53.2], ["M9", 251.1, 56.4],
  ["M9", 294.3, 43.6], ["M9", 294.3, 46.8], ["M9", 294.3, 50], ["M9", 294.3, 53.2], ["M9", 294.3, 56.4],
  ["M9", 305.1, 43.6], ["M9", 305.1, 46.8], ["M9", 305.1, 50], ["M9", 305.1, 53.2], ["M9", 305.1, 56.4],
  ["M9", 348.3, 43.6], ["M9", 348.3, 46.8], ["M9", 348.3, 50], ["M9", 348.3, 53.2], ["M9", 348.3, 56.4],
  ["M9", 402.3, 43.6], ["M9", 402.3, 46.8], ["M9", 402.3, 50], ["M9", 402.3, 53.2], ["M9", 402.3, 56.4],
  ["M9", 445.5, 43.6], ["M9", 445.5, 46.8], ["M9", 445.5, 50], ["M9", 445.5, 53.2], ["M9", 445.5, 56.4],
  ["M9", 456.3, 43.6], ["M9", 456.3, 46.8], ["M9", 456.3, 50], ["M9", 456.3, 53.2], ["M9", 456.3, 56.4],
  ["M9", 45.9, 93.6], ["M9", 45.9, 96.8], ["M9", 45.9, 100], ["M9", 45.9, 103.2], ["M9", 45.9, 106.4],
  ["M9", 56.7, 93.6], ["M9", 56.7, 96.8], ["M9", 56.7, 100], ["M9", 56.7, 103.2], ["M9", 56.7, 106.4],
  ["M9", 99.9, 93.6], ["M9", 99.9, 96.8], ["M9", 99.9, 100], ["M9", 99.9, 103.2], ["M9", 99.9, 106.4],
  ["M9", 143.1, 93.6], ["M9", 143.1, 96.8], ["M9", 143.1, 100], ["M9", 143.1, 103.2], ["M9", 143.1, 106.4],
  ["M9", 153.9, 93.6], ["M9", 153.9, 96.8], ["M9", 153.9, 100], ["M9", 153.9, 103.2], ["M9", 153.9, 106.4],
  ["M9", 197.1, 93.6], ["M9", 197.1, 96.8], ["M9", 197.1, 100], ["M9", 197.1, 103.2], ["M9", 197.1, 106.4],
  ["M9", 207.9, 93.6], ["M9", 207.9, 96.8], ["M9", 207.9, 100], ["M9", 207.9, 103.2], ["M9", 207.9, 106.4],
  ["M9", 251.1, 93.6], ["M9", 251.1, 96.8], ["M9", 251.1, 100], ["M9", 251.1, 103.2], ["M9", 251.1, 106.4],
  ["M9", 294.3, 93.6], ["M9", 294.3, 96.8], ["M9", 294.3, 100], ["M9", 294.3, 103.2], ["M9", 294.3, 106.4],
  ["M9", 305.1, 93.6], ["M9", 305.1, 96.8], ["M9", 305.1, 100], ["M9", 305.1, 103.2], ["M9", 305.1, 106.4],
  ["M9", 348.3, 93.6], ["M9", 348.3, 96.8], ["M9", 348.3, 100], ["M9", 348.3, 103.2], ["M9", 348.3, 106.4],
  ["M9", 402.3, 93.6], ["M9", 402.3, 96.8], ["M9", 402.3, 100], ["M9", 402.3, 103.2], ["M9", 402.3, 106.4],
  ["M9", 445.5, 93.6], ["M9", 445.5, 96.8], ["M9", 445.5, 100], ["M9", 445.5, 103.2], ["M9", 445.5, 106.4],
  ["M9", 456.3, 93.6], ["M9", 456.3, 96.8], ["M9", 456.3, 100], ["M9", 456.3, 103.2], ["M9", 456.3, 106.4],
  ["M9", 45.9, 143.6], ["M9", 45.9, 146.8], ["M9", 45.9, 150], ["M9", 45.9, 153.2], ["M9", 45.9, 156.4],
  ["M9", 56.7, 143.6], ["M9", 56.7, 146.8], ["M9", 56.7, 150], ["M9", 56.7, 153.2], ["M9", 56.7, 156.4],
  ["M9", 99.9, 143.6], ["M9", 99.9, 146.8], ["M9", 99.9, 150], ["M9", 99.9, 153.2], ["M9", 99.9, 156.4],
  ["M9", 143.1, 143.6], ["M9", 143.1, 146.8], ["M9", 143.1, 150], ["M9", 143.1, 153.2], ["M9", 143.1, 156.4],
  ["M9", 153.9, 143.6], ["M9", 153.9, 146.8], ["M9", 153.9, 150], ["M9", 153.9, 153.2], ["M9", 153.9, 156.4],
  ["M9", 197.1, 143.6], ["M9", 197.1, 146.8], ["M9", 197.1, 150], ["M9", 197.1, 153.2], ["M9", 197.1, 156.4],
  ["M9", 207.9, 143.6], ["M9", 207.9, 146.8], ["M9", 207.9, 150], ["M9", 207.9, 153.2], ["M9", 207.9, 156.4],
  ["M9", 251.1, 143.6], ["M9", 251.1, 146.8], ["M9", 251.1, 150], ["M9", 251.1, 153.2], ["M9", 251.1, 156.4],
  ["M9", 294.3, 143.6], ["M9", 294.3, 146.8], ["M9", 294.3, 150], ["M9", 294.3, 153.2], ["M9", 294.3, 156.4],
  ["M9", 305.1, 143.6], ["M9", 305.1, 146.8], ["M9", 305.1, 150], ["M9", 305.1, 153.2], ["M9", 305.1, 156.4],
  ["M9", 348.3, 143.6], ["M9", 348.3, 146.8], ["M9", 348.3, 150], ["M9", 348.3, 153.2], ["M9", 348.3, 156.4],
  ["M9", 402.3, 143.6], ["M9", 402.3, 146.8], ["M9", 402.3, 150], ["M9", 402.3, 153.2], ["M9", 402.3, 156.4],
  ["M9", 445.5, 143.6], ["M9", 445.5, 146.8], ["M9", 445.5, 150], ["M9", 445.5, 153.2], ["M9", 445.5, 156.4],
  ["M9", 456.3, 143.6], ["M9", 456.3, 146.8], ["M9", 456.3, 150], ["M9", 456.3, 153.2], ["M9", 456.3, 156.4],
  ["M9", 45.9, 193.6], ["M9", 45.9, 196.8], ["M9", 45.9, 200], ["M9", 45.9, 203.2], ["M9", 45.9, 206.4],
  ["M9", 56.7, 193.6], ["M9", 56.7, 196.8], ["M9", 56.7, 200], ["M9", 56.7, 203.2], ["M9", 56.7, 206.4],
  ["M9", 99.9, 193.6], ["M9", 99.9, 196.8], ["M9", 99.9, 200], ["M9", 99.9, 203.2], ["M9", 99.9, 206.4],
  ["M9", 143.1, 193.6], ["M9", 143.1, 196.8], ["M9", 143.1, 200], ["M9", 143.1, 203.2], ["M9", 143.1, 206.4],
  ["M9", 153.9, 193.6], ["M9", 153.9, 196.8], ["M9", 153.9, 200], ["M9", 153.9, 203.2], ["M9", 153.9, 206.4],
  ["M9", 197.1, 193.6], ["M9", 197.1, 196.8], ["M9", 197.1, 200], ["M9", 197.1, 203.2], ["M9", 197.1, 206.4],
  ["M9", 207.9, 193.6], ["M9", 207.9, 196.8], ["M9", 207.9, 200], ["M9", 207.9, 203.2], ["M9", 207.9, 206.4],
  ["M9", 251.1, 193.6], ["M9", 251.1, 196.8], ["M9", 251.1, 200], ["M9", 251.1, 203.2], ["M9", 251.1, 206.4],
  ["M9", 294.3, 193.6], ["M9", 294.3, 196.8], ["M9", 294.3, 200], ["M9", 294.3, 203.2], ["M9", 294.3, 206.4],
  ["M9", 305.1, 193.6], ["M9", 305.1, 196.8], ["M9", 305.1, 200], ["M9", 305.1, 203.2], ["M9", 305.1, 206.4],
  ["M9", 348.3, 193.6], ["M9", 348.3, 196.8], ["M9", 348.3, 200], ["M9", 348.3, 203.2], ["M9", 348.3, 206.4],
  ["M9", 402.3, 193.6], ["M9", 402.3, 196.8], ["M9", 402.3, 200], ["M9", 402.3, 203.2], ["M9", 402.3, 206.4],
  ["M9", 445.5, 193.6], ["M9", 445.5, 196.8], ["M9", 445.5, 200], ["M9", 445.5, 203.2], ["M9", 445.5, 206.4],
  ["M9", 456.3, 193.6], ["M9", 456.3, 196.8], ["M9", 456.3, 200], ["M9", 456.3, 203.2], ["M9", 456.3, 206.4],
  ["M9", 45.9, 243.6], ["M9", 45.9, 246.8], ["M9", 45.9, 250], ["M9", 45.9, 253.2], ["M9", 45.9, 256.4],
  ["M9", 56.7, 243.6], ["M9", 56.7, 246.8], ["M9", 56.7, 250], ["M9", 56.7, 253.2], ["M9", 56.7, 256.4],
  ["M9", 99.9, 243.6], ["M9", 99.9, 246.8], ["M9", 99.9, 250], ["M9", 99.9, 253.2], ["M9", 99.9, 256.4],
  ["M9", 143.1, 243.6], ["M9", 143.1, 246.8], ["M9", 143.1, 250], ["M9", 143.1, 253.2], ["M9", 143.1, 256.4],
  ["M9", 153.9, 243.6], ["M9", 153.9, 246.8], ["M9", 153.9, 250], ["M9", 153.9, 253.2], ["M9", 153.9, 256.4],
  ["M9", 197.1, 243.6], ["M9", 197.1, 246.8], ["M9", 197.1, 250], ["M9", 197.1, 253.2], ["M9", 197.1, 256.4],
  ["M9", 207.9, 243.6], ["M9", 207.9, 246.8], ["M9", 207.9, 250], ["M9", 207.9, 253.2], ["M9", 207.9, 256.4],
  ["M9", 251.1, 243.6], ["M9", 251.1, 246.8], ["M9", 251.1, 250], ["M9", 251.1, 253.2], ["M9", 251.1, 256.4],
  ["M9", 294.3, 243.6], ["M9", 294.3, 246.8], ["M9", 294.3, 250], ["M9", 294.3, 253.2], ["M9", 294.3, 256.4],
  ["M9", 305.1, 243.6], ["M9", 305.1, 246.8], ["M9", 305.1, 250], ["M9", 305.1, 253.2], ["M9", 305.1, 256.4],
  ["M9", 348.3, 243.6], ["M9", 348.3, 246.8], ["M9", 348.3, 250], ["M9", 348.3, 253.2], ["M9", 348.3, 256.4],
  ["M9", 402.3, 243.6], ["M9", 402.3, 246.8], ["M9", 402.3, 250], ["M9", 402.3, 253.2], ["M9", 402.3, 256.4],
  ["M9", 445.5, 243.6], ["M9", 445.5, 246.8], ["M9", 445.5, 250], ["M9", 445.5, 253.2], ["M9", 445.5, 256.4],
  ["M9", 456.3, 243.6], ["M9", 456.3, 246.8], ["M9", 456.3, 250], ["M9", 456.3, 253.2], ["M9", 456.3, 256.4],
]

# Every cell, place and wire of the top's own stays as in the base; only the tiles' views change
[frozen]
start = "build/txp_top/final/txp_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the top is the base top, with the changed tile's views under it"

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

[[goal]]
figure = "nets_rerouted"
max = 0
