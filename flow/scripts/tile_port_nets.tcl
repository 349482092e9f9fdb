# Keep port buffers off in_data during global placement

# Mark the in_data nets dont_touch, so that neither the port buffers nor the
# placer's timing repair put a cell between a pin and its isolation gate.
# Global placement lifts the mark again once it is done.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {in_data\[*\]} [$bterm getName]]} {
    lappend port_nets [[$bterm getNet] getName]
  }
}
puts "tile_port_nets: [llength $port_nets] in_data nets held"
set_dont_touch [get_nets $port_nets]
