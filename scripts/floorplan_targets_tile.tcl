# Tile floorplan targets

set design txp_tile
set flow_config flow/txp_tile/config.mk
set macro_lefs {}

# outline and utilization, measured after the scan swap and before repair
set outline_ratio 2.0
set outline_tolerance_percent 1.0
set utilization_percent 58.0
set utilization_tolerance 2.0

# pins
set pin_edges {* south}
set pin_layers {M3 M5}

# routing and supply
set max_routing_layer M5
set supply_layers {}
set top_supply_layer M5

# scan
set scan_chains 4
