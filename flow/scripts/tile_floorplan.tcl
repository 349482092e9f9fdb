# Tile pin plan

# ORFS sources this file inside a procedure, and the procedures below share these
global straps tracks used
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Report the outline and its fill
set core [$block getCoreArea]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "tile_floorplan: outline %.3f x %.3f um, %.1f%% of the core filled" $width $height \
  [expr {100.0 * $cell_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

proc bus {name bits} {
  set names {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Order the ports along the south edge, west to east, with clk at the middle
set west [concat [bus in_data 336] in_valid cfg_valid cfg_write [bus cfg_addr 7] [bus cfg_wdata 16] \
  rst_n scan_en [bus scan_in 4]]
set east [concat [bus scan_out 4] [bus cfg_rdata 16] out_valid [bus out_data 144]]

# Keep M5 pins clear of the supply straps
set strap_clearance 0.1
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[$box xMin] / double($dbu) - $strap_clearance}] \
          [expr {[$box xMax] / double($dbu) + $strap_clearance}]]
      }
    }
  }
}
proc clear_of_straps {x} {
  foreach strap $::straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

# Track grids of the two pin layers, as the platform's make_tracks sets them
set tracks(M3) {0.009 0.036}
set tracks(M5) {0.012 0.048}
proc track_index {layer x} {
  lassign $::tracks($layer) offset pitch
  return [expr {int(round(($x - $offset) / $pitch))}]
}
proc track_x {layer index} {
  lassign $::tracks($layer) offset pitch
  return [expr {$offset + $index * $pitch}]
}

# Take the nearest free track of the layer, at least two tracks from the last pin on it
proc take_track {layer x} {
  set index [track_index $layer $x]
  while {[info exists ::used($layer,[expr {$index - 1}])] || [info exists ::used($layer,$index)]
         || ($layer eq "M5" && ![clear_of_straps [track_x $layer $index]])} {
    incr index
  }
  set ::used($layer,$index) 1
  return [track_x $layer $index]
}

# Spread a group over a stretch of the edge, alternating M3 and M5. Over a strap M3 takes the place of M5.
proc place_group {ports from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set i 0
  foreach port $ports {
    set x [expr {$from + ($i + 0.5) * $step}]
    set layer [expr {$i % 2 ? "M5" : "M3"}]
    if {$layer eq "M5" && ![clear_of_straps $x]} {
      set layer M3
    }
    place_pin -pin_name $port -layer $layer -location [list [take_track $layer $x] 0] -force_to_die_boundary
    incr i
  }
}

set middle [expr {$width / 2}]
set corner 1.0
place_group $west $corner [expr {$middle - 0.3}]
place_pin -pin_name clk -layer M3 -location [list [take_track M3 $middle] 0] -force_to_die_boundary
place_group $east [expr {$middle + 0.3}] [expr {$width - $corner}]
puts "tile_floorplan: [expr {[llength $west] + [llength $east] + 1}] pins on the south edge"
