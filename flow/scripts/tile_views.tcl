# Tile timing view and abstract of the routed tile

# Read one corner's libraries only. With several corners loaded, the fast view would take the slow clock-to-output.
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract before the parasitics are read
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/txp_tile.lef
  puts "tile_views: abstract txp_tile.lef written"
}

# Drop the driving cells, which the timing model would count into every arc
set name $::env(VIEW_NAME)
set in [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [open $::env(VIEW_DIR)/txp_tile_$name.sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $in
close $constraints
read_sdc $::env(VIEW_DIR)/txp_tile_$name.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the Liberty view
write_timing_model -library_name txp_tile_$name -cell_name txp_tile $::env(VIEW_DIR)/txp_tile_$name.lib
puts "tile_views: $name view txp_tile_$name.lib written"
