# Tile netlist for the equivalence check

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# Take the scan outputs off, as the reference has none. Their nets stay as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
puts "tile_netlist: $::env(NETLIST_FILE) written without scan_out"
