# Slice register count

set block [ord::get_db_block]
set expected [odb::dbIntProperty_find $block slice_registers]
if {$expected eq "NULL"} {
  utl::error FLW 741 "The design has no slice plan."
}

# Count the scripted registers, and those whose cell has left its slice
set found 0
set off {}
foreach inst [$block getInsts] {
  set slice [odb::dbStringProperty_find $inst slice]
  if {$slice eq "NULL"} continue
  incr found
  lassign [$slice getValue] x_min y_min x_max y_max
  set box [$inst getBBox]
  if {[$box xMin] < $x_min || [$box xMax] > $x_max || [$box yMin] < $y_min || [$box yMax] > $y_max} {
    lappend off [$inst getName]
  }
}
puts "slice_count: $found of [$expected getValue] scripted registers found, [llength $off] off their slice"
foreach name [lrange $off 0 9] {
  puts "slice_count: off its slice: $name"
}
if {$found != [$expected getValue] || [llength $off]} {
  utl::error FLW 742 "[llength $off] slice registers off their slice, [expr {[$expected getValue] - $found}] missing."
}
