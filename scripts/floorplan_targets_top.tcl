# Top floorplan targets

set design txp_top
set flow_config flow/txp_top/config.mk
set macro_lefs {build/txp_tile/views/txp_tile.lef}

# tiles
set tile_master txp_tile
set tile_count 16
set row_length 8
set north_orientation R0
set south_orientation MX
set channel_max_um 12.0

# pins, first matching pattern wins
set pin_edges {
  clk west
  rst_n west
  trk* west
  scan_en west
  scan_in* west
  rec* east
  scan_out* east
  ring_* north
}
set pin_layers {}

# routing and supply
set max_routing_layer M7
set supply_layers {M8 M9}
set top_supply_layer M9

# scan
set scan_chains 20
