# Isolation gates and checks at global placement

set block [ord::get_db_block]

# Free the in_data nets again, so that later repairs may buffer them
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {in_data\[*\]} [$bterm getName]]} {
    lappend port_nets [[$bterm getNet] getName]
  }
}
unset_dont_touch [get_nets $port_nets]

# Give each in_data pin its port buffer and its isolation gate beside it, in the order of the pins, the
# buffers in the three rows above the core's bottom and the gates in the three rows above those, and
# leave the legalizing to detailed placement. The port registers sit beside the logic that reads them,
# and the long wire up to them should switch only when the tile captures a track.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach bterm [$block getBTerms] {
  if {![string match {in_data\[*\]} [$bterm getName]]} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match AND2* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 734 "[$bterm getName] does not drive one isolation gate."
  }
  lassign [$bterm getFirstPinLocation] found x y
  lappend gates [list $x [[lindex $loads 0] getInst] [$bterm getNet]]
}
set count 0
foreach gate [lsort -integer -index 0 $gates] {
  lassign $gate x inst net
  set width [[$inst getMaster] getWidth]
  set left [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set row [expr {1 + $count % 3}]
  $inst setLocation $left [expr {[$core yMin] + ($row + 3) * $row_height}]
  $inst setPlacementStatus PLACED
  insert_buffer -net [$net getName] -buffer_cell $::env(TILE_PORT_BUFFER_CELL) \
    -location [list [expr {double($left) / $dbu}] [expr {double([$core yMin] + $row * $row_height) / $dbu}]] \
    -buffer_name input -net_name input
  incr count
}
puts "tile_global_place: $count in_data pins with a port buffer and an isolation gate beside them"
estimate_parasitics -placement

source [file join [file dirname [info script]] tile_checks.tcl]

# Spare cells for later metal-only changes, once the checks have passed
source [file join [file dirname [info script]] spare_cells.tcl]
