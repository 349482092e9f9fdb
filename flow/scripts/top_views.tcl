# Top timing view and abstract of the routed top, for chip integration

# Read one corner's libraries only, the tile's view of that corner among them.
# With several corners loaded, the fast view would take the slow clock-to-output.
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract before the parasitics are read
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/txp_top.lef
  puts "top_views: abstract txp_top.lef written"
}

# The functional mode, with scan_en held low, and without the driving cells,
# which the timing model would count into every arc. The port budgets count
# from the registers' mean arrival, which needs the built tree.
set ::clock_tree_built 1
set name $::env(VIEW_NAME)
set in [open $::env(VIEW_SDC)]
set constraints [open $::env(VIEW_DIR)/txp_top_$name.sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $in
close $constraints
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(VIEW_DIR)/txp_top_$name.sdc
set_propagated_clock [all_clocks]

# Write the Liberty view
write_timing_model -library_name txp_top_$name -cell_name txp_top $::env(VIEW_DIR)/txp_top_$name.lib
puts "top_views: $name view txp_top_$name.lib written"
