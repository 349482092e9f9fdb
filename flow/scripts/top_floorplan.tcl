# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "txp_tile" } {
    lappend tiles $inst
  }
}
if { [llength $tiles] != 16 } {
  error "expected 16 txp_tile instances, found [llength $tiles]"
}

# Number a tile by the top scan chain that enters it, through any buffers.
# Chain c enters tile c, so this holds whatever the instances are called.
proc tile_index { inst } {
  set net [[$inst findITerm {scan_in[0]}] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    foreach port [$net getBTerms] {
      if { [regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain] } {
        return $chain
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
        set net [$term getNet]
      }
    }
  }
  error "no top scan input reaches [$inst getName]"
}

# Place the tiles, pin edges against the spine
set pitch $::env(TOP_COLUMN_PITCH)
set spine_bottom $::env(TOP_SPINE_BOTTOM)
set spine_top [expr { $spine_bottom + $::env(TOP_SPINE_HEIGHT) }]
set seen {}
foreach inst $tiles {
  set index [tile_index $inst]
  if { $index > 15 || [dict exists $seen $index] } {
    error "[$inst getName] takes chain $index, which is out of range or taken"
  }
  dict set seen $index [$inst getName]
  set x [expr { $::env(TOP_MARGIN_X) + ($index % 8) * $pitch }]
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  if { $index < 8 } {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr { $spine_bottom - $height }]] \
      -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tile %2d  %-28s %s  (%.3f, %.3f) to (%.3f, %.3f)" $index [$inst getName] \
    [$inst getOrient] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Keep rows in the spine only
# Rows in channels narrower than 14 um would get no taps, so no row is kept
# beside or under a tile and every standard cell goes to the spine.
set bottom [expr { round($spine_bottom * $dbu) }]
set top [expr { round($spine_top * $dbu) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $bottom || [$box yMax] > $top } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "spine rows [llength [$block getRows]], rows removed $removed"
