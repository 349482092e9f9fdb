# Tile floorplan targets

set design txp_tile
set flow_config flow/txp_tile/config.mk
set macro_lefs {}

# Outline and utilization. The flow starts the core at 58% with the scan flops
# counted (TILE_START_UTILIZATION); the check reads the placed design, in
# which placement's buffers add up to 5 points.
set outline_ratio 2.0
set outline_tolerance_percent 1.0
set utilization_percent 58.0
set utilization_tolerance 5.0

# pins
set pin_edges {* south}
set pin_layers {M3 M5}

# routing and supply
set max_routing_layer M5
set supply_layers {}
set top_supply_layer M5

# scan
set scan_chains 4
