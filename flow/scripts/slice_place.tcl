# MAC row slices

# ORFS sources this file inside a procedure, and the procedures below share these
global core row_height site_width band_rows taken orient
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# Find the registers of each MAC row, by row, register and bit
set groups {operand_a operand_b product product_sum product_carry accumulator}
set registers {}
set total_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set total_area [expr {$total_area + [cell_area $inst]}]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_row\[(\d+)\]\.u_mac_row\.(\w+)\[(\d+)\]} $name -> row group bit] && $group in $groups} {
    dict set registers $row $group $bit $inst
  }
}
set rows [lsort -integer [dict keys $registers]]
if {![llength $rows]} {
  utl::error FLW 711 "No MAC row registers found."
}

# Measure each row's logic, from its registers back through the cones that load them to other registers and ports
proc cone_area {starts} {
  set seen {}
  set area 0
  set work $starts
  while {[llength $work]} {
    set work [lassign $work inst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    set area [expr {$area + [cell_area $inst]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && ![is_register [$driver getInst]]} {
          lappend work [$driver getInst]
        }
      }
    }
  }
  return $area
}

set row_area 0
foreach row $rows {
  set starts {}
  dict for {group bits} [dict get $registers $row] {
    lappend starts {*}[dict values $bits]
  }
  set row_area [expr {max($row_area, [cone_area $starts])}]
}

# Size the bands at the core's average fill, and stack them from the top of the core down
set fill [expr {$total_area / ([$core dx] * double([$core dy]))}]
set band_rows [expr {int(ceil($row_area / ($fill * [$core dx]) / $row_height))}]
set band_height [expr {$band_rows * $row_height}]
set bands_bottom [expr {[$core yMax] - [llength $rows] * $band_height}]
if {$bands_bottom < [$core yMin] + [$core dy] / 4} {
  utl::error FLW 712 "[llength $rows] bands of $band_rows rows leave under a quarter of the core below them."
}
puts [format "slice_place: %d bands of %d rows (%.2f um) from %.2f um up, %.1f um2 of logic in the largest row" \
  [llength $rows] $band_rows [expr {$band_height / double($dbu)}] [expr {$bands_bottom / double($dbu)}] \
  [expr {$row_area / double($dbu * $dbu)}]]

# Note the taps and end caps in each row
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Find the first column from x, stepping by sites in the direction given, where a cell of this width is free in every row
proc free_column {x width rows direction} {
  set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
  while {1} {
    set clear 1
    foreach y $rows {
      if {![info exists ::taken($y)]} continue
      foreach span $::taken($y) {
        lassign $span from to
        if {$x < $to && $x + $width > $from} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return $x
    }
    incr x [expr {$direction * $::site_width}]
    if {$x < [$::core xMin] || $x + $width > [$::core xMax]} {
      utl::error FLW 713 "No free column for a register near x = $x."
    }
  }
}

# Lay a register out in bit-ordered columns, bit 0 at the foot of the band, eastwards or westwards from an edge.
# A bit's slice is the column's width in the bit's own row. Returns the edge for the next register.
proc put_register {bits edge band_y direction} {
  set width 0
  dict for {bit inst} $bits {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  set pitch [expr {$width + 4 * $::site_width}]
  set x [expr {$direction > 0 ? $edge : $edge - $pitch}]
  set columns [expr {int(ceil([dict size $bits] / double($::band_rows)))}]
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    set ys {}
    foreach bit [lsort -integer [dict keys $bits]] {
      if {$bit / $::band_rows == $column} {
        lappend members $bit
        lappend ys [expr {$band_y + ($bit % $::band_rows) * $::row_height}]
      }
    }
    set x [free_column $x $width $ys $direction]
    foreach bit $members y $ys {
      set inst [dict get $bits $bit]
      $inst setOrient $::orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::taken($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
      odb::dbStringProperty_create $inst slice [list $x $y [expr {$x + $pitch}] [expr {$y + $::row_height}]]
    }
    set edge [expr {$direction > 0 ? $x + $pitch : $x}]
    incr x [expr {$direction * $pitch}]
  }
  return $edge
}

# Put the operands at the west side of each band and the product and accumulator at the east side.
# The multiplier and the adder fill the band between them.
set placed 0
foreach row $rows {
  set band_y [expr {$bands_bottom + $row * $band_height}]
  set edge [expr {[$core xMin] + $dbu}]
  foreach group {operand_a operand_b} {
    if {[dict exists $registers $row $group]} {
      set edge [put_register [dict get $registers $row $group] $edge $band_y 1]
      incr placed [dict size [dict get $registers $row $group]]
    }
  }
  set edge [expr {[$core xMax] - $dbu}]
  foreach group {accumulator product_carry product_sum product} {
    if {[dict exists $registers $row $group]} {
      set edge [put_register [dict get $registers $row $group] $edge $band_y -1]
      incr placed [dict size [dict get $registers $row $group]]
    }
  }
}
odb::dbIntProperty_create $block slice_registers $placed
puts "slice_place: $placed registers fixed in [llength $rows] bands"
