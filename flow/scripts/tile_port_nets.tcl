# Keep the placer off in_data until its gates stand at the pins

# Mark the in_data nets dont_touch, so that neither the flow's port buffering
# nor the placer's timing repair put a cell between a pin and its isolation
# gate. After global placement each pin gets its port buffer beside the gate,
# and the mark is lifted.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {in_data\[*\]} [$bterm getName]]} {
    lappend port_nets [[$bterm getNet] getName]
  }
}
puts "tile_port_nets: [llength $port_nets] in_data nets held"
set_dont_touch [get_nets $port_nets]
