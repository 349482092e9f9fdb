# Final report of the routed top

source [file join [file dirname [info script]] top_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time both corners on the extracted wires. The flow reads the parasitics for
# one corner only, which leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Count cells, area and Vt, without taps and fillers
set cells 0
set area 0
set slvt 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts [format "top_final: %d cells, %.1f um2, SLVT %d cells (%.1f%%), %d hold buffers" $cells $area $slvt \
  [expr {100.0 * $slvt / $cells}] $hold_cells]

foreach corner {slow fast} {
  puts [format "top_final: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

check_insertion [report_insertion "top_final:"]

# Hold SLVT to the specification's share of the cells
if {$slvt > 0.35 * $cells} {
  utl::error FLW 752 "SLVT cells are over 35% of the top's cells."
}
