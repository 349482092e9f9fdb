# Tile placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Write the placement as DEF, which sign-off's early run reads
file mkdir $::env(TILE_PLACE_DIR)
write_def $::env(TILE_PLACE_DIR)/txp_tile.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, area and fill, without taps and end caps
set cells 0
set area 0
set slvt 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr registers
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "tile_report: %d cells (%d scan flops), %.1f um2, outline %.3f x %.3f um, %.1f%% of the core" $cells $registers \
  $area [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
puts [format "tile_report: SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]

# Slack at each corner
foreach corner {slow fast} {
  puts [format "tile_report: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Group the worst endpoints at the slow corner by register, with the bit indexes taken out
utl::redirectStringBegin
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -format end
set endpoints [utl::redirectStringEnd]
set families {}
foreach line [split $endpoints \n] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin slack]} continue
  regsub -all {\[\d+\]} [string map {\\ {}} $pin] {[*]} family
  regsub {\$_[A-Z_]+/\w+$} $family {} family
  if {[dict exists $families $family]} {
    lassign [dict get $families $family] worst count
    dict set families $family [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set families $family [list $slack 1]
  }
}
set ranked [lsort -real -index 1 [lmap {family worst} $families { list $family {*}$worst }]]
foreach entry [lrange $ranked 0 11] {
  lassign $entry family slack count
  puts [format "tile_report: %-56s worst %7.1f ps over %d ends" $family $slack $count]
}

# Hold SLVT to the specification's share of the cells
if {$slvt > 0.35 * $cells} {
  utl::error FLW 751 "SLVT cells are over 35% of the tile's cells."
}
