# Final report of the routed tile

source [file join [file dirname [info script]] tile_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, area and fill, without taps and fillers
set cells 0
set area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
puts [format "tile_final: %d cells, %.1f um2, %.1f%% of the core" $cells $area \
  [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
puts [format "tile_final: SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]

# Slack on the extracted wires
foreach corner {slow fast} {
  puts [format "tile_final: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

check_insertion [report_insertion "tile_final:"]

source [file join [file dirname [info script]] slice_count.tcl]

# Hold SLVT to the specification's share of the cells
if {$slvt > 0.35 * $cells} {
  utl::error FLW 752 "SLVT cells are over 35% of the tile's cells."
}
