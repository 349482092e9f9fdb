# Tile timing view and abstract

# Read one corner's libraries only. With both corners loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Drop the driving cells, which the timing model would count into every arc
set in [open $::env(RESULTS_DIR)/3_place.sdc]
set constraints [open $::env(VIEW_DIR)/txp_tile_$corner.sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $in
close $constraints
read_sdc $::env(VIEW_DIR)/txp_tile_$corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the Liberty view, and the abstract once
set name [dict get {slow ss fast ff} $corner]
write_timing_model -library_name txp_tile_$name -cell_name txp_tile $::env(VIEW_DIR)/txp_tile_$name.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/txp_tile.lef
}
puts "tile_views: $corner view txp_tile_$name.lib written"
