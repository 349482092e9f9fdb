# Constraints of one mode for hand-off, written out in plain SDC

# The mode's constraints count the port budgets from the registers' mean clock
# arrival in this routed layout. Written out, they name the reference register
# and the clocks directly, and need no helper procedure at the receiving end.
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff_sdc: $::env(HANDOFF_SDC) written from $::env(HANDOFF_MODE_SDC)"
