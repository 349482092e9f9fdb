# Planned clock arrivals before the tree

# Until the tree is built, every top register is taken at 535 ps from the clk
# port, the middle of the planned register window. The tile pins are taken
# earlier by the part of the tile's own tree that its timing views already
# hold, so that the tile registers land in the same window.
set register_arrival 535
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == txp_tile"] -filter "name == clk"]
set_clock_latency $register_arrival [get_clocks clk]
set_clock_latency [expr { $register_arrival - $::env(TOP_TILE_VIEW_INSERTION) }] $tile_pins
