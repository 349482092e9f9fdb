# Top pipeline registers

set block [ord::get_db_block]
set die_width [expr { [[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron]) }]
set center [expr { $die_width / 2.0 }]

# Sites taken by taps and end caps, as {row_y {x_min x_max ...}}
set taken {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Rows of one half of the spine, bottom up, as {y orient x_min x_max site}
proc half_rows { block low high } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $low && [$box yMax] <= $high } {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
  }
  return [lsort -integer -index 0 $rows]
}

# Put the registers of one pipeline stage in bit order into columns, the first
# column at x_start and the others towards the east or west, spread register
# widths apart. Each bit then leaves on its own tracks, and the bus spreads
# over the whole half of the spine instead of piling up at one place. With
# parts above 1, each column fills one part of the half's rows, the parts in
# turn from the bottom up.
proc place_stage { name row x_start direction spread parts patterns } {
  upvar taken taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_bottom [expr { round($::env(TOP_SPINE_BOTTOM) * $dbu) }]
  set spine_top [expr { $spine_bottom + round($::env(TOP_SPINE_HEIGHT) * $dbu) }]
  set middle [expr { ($spine_bottom + $spine_top) / 2 }]
  if { $row == 0 } {
    set rows [half_rows $block $middle $spine_top]
  } else {
    set rows [half_rows $block $spine_bottom $middle]
  }

  # Registers of the stage, by signal and bit
  set flops {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    set order 0
    foreach pattern $patterns {
      set expression "^g_row\\\[$row\\\]\\.[string map {. \\.} $pattern](?:\\\[(\\d+)\\\])?(?:\\$.*)?\$"
      if { [regexp $expression $inst_name -> bit] } {
        lappend flops [list $order [expr { $bit eq "" ? -1 : $bit }] $inst]
        break
      }
      incr order
    }
  }
  if { [llength $flops] == 0 } {
    error "no register of stream $row matches $patterns"
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

  # Column pitch: the widest register and room for its logic beside it
  set width 0
  foreach flop $flops {
    set width [expr { max($width, [[[lindex $flop 2] getMaster] getWidth]) }]
  }
  set site [lindex $rows 0 4]
  set pitch [expr { (($width * $spread + $site - 1) / $site) * $site }]
  set x [expr { (round($x_start * $dbu) / $site) * $site }]
  if { $direction eq "west" } {
    set x [expr { $x - $width }]
  }

  set first $x
  set index 0
  set columns 0
  set part_rows [expr { ([llength $rows] + $parts - 1) / $parts }]
  while { $index < [llength $flops] } {
    set first_row [expr { ($columns % $parts) * $part_rows }]
    foreach entry [lrange $rows $first_row [expr { $first_row + $part_rows - 1 }]] {
      if { $index >= [llength $flops] } {
        break
      }
      lassign $entry y orient row_start row_end
      set inst [lindex $flops $index 2]
      set right [expr { $x + [[$inst getMaster] getWidth] }]
      set free [expr { $x >= $row_start && $right <= $row_end }]
      if { [dict exists $taken $y] } {
        foreach span [dict get $taken $y] {
          if { $x < [lindex $span 1] && $right > [lindex $span 0] } {
            set free 0
          }
        }
      }
      if { !$free } {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x $right]
      incr index
    }
    incr columns
    if { $columns > 40 } {
      error "$name of stream $row does not fit its half of the spine"
    }
    set x [expr { $direction eq "east" ? $x + $pitch : $x - $pitch }]
  }
  set last [expr { $direction eq "east" ? $x - $pitch + $width : $x + $pitch }]
  puts [format "%-8s stream %d  %4d registers in %d columns, x %.2f to %.2f" $name $row \
    [llength $flops] $columns [expr { min($first, $last) / double($dbu) }] \
    [expr { max($first + $width, $last) / double($dbu) }]]
}

# Port registers at the west edge, mid-row stages at the middle, output
# registers at the east edge.
# Every bus of the spine crosses its middle. A mid-row column that filled all
# rows of its half would take the lowest layer's tracks in every row where the
# crossing wires need them, and global routing overflows along it. Each
# mid-row column therefore fills half of the rows, and the crossing wires pass
# it in the other half. The columns stand four register widths apart for the
# same reason.
foreach row {0 1} {
  place_stage port $row 1.0 east 2 1 {u_port.port_data}
  place_stage mid_row $row [expr { $center - 2.0 }] west 4 2 {u_dealer.far_data u_dealer.far_valid}
  place_stage mid_row $row [expr { $center + 2.0 }] east 4 2 {u_collector.mid_data u_collector.mid_valid}
  place_stage output $row [expr { $die_width - 1.0 }] west 2 1 {u_collector.rec_data u_collector.rec_valid}
}
