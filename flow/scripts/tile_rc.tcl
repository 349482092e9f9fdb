# Tile wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree is routed. The platform's clock value of 51 ohm/um
# is over twice that of M5 and makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
