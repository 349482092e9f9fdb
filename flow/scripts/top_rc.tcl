# Top wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5 and M6, where they are routed. The platform's clock
# value of 51 ohm/um is over twice that of these layers.
set_wire_rc -clock -layers {M5 M6}

# Give the mesh layers a resistance. The platform leaves M8 and M9 at zero,
# which stops the flow's drop analysis, so they take the extraction rules'
# values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
