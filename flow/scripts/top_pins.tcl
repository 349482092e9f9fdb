# Top pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set spine_bottom $::env(TOP_SPINE_BOTTOM)
set spine_top [expr { $spine_bottom + $::env(TOP_SPINE_HEIGHT) }]
set middle [expr { ($spine_bottom + $spine_top) / 2.0 }]

# List the bits of a bus from bit 0 up
proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Give a set of pins a stretch of one edge
proc pin_stretch { edge low high pins } {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -pin_names $pins
}

# Core clock and controls at the middle of the spine
pin_stretch left [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] {clk}
pin_stretch left [expr { $middle - 4.0 }] [expr { $middle - 1.0 }] {rst_n scan_en}

# Track stream 0 toward the north row, stream 1 toward the south row
pin_stretch left [expr { $middle + 1.0 }] [expr { $spine_top + 8.0 }] \
  [concat trk0_ready trk0_valid [bus_bits trk0_data 336]]
pin_stretch left [expr { $spine_bottom - 8.0 }] [expr { $middle - 4.0 }] \
  [concat [bus_bits trk1_data 336] trk1_valid trk1_ready]
pin_stretch left [expr { $spine_bottom - 14.0 }] [expr { $spine_bottom - 8.0 }] [bus_bits scan_in 20]

# Record streams and scan outputs on the east edge
pin_stretch right [expr { $middle + 1.0 }] [expr { $spine_top + 4.0 }] \
  [concat rec0_valid [bus_bits rec0_data 144]]
pin_stretch right [expr { $spine_bottom - 4.0 }] [expr { $middle - 1.0 }] \
  [concat [bus_bits rec1_data 144] rec1_valid]
pin_stretch right [expr { $spine_bottom - 10.0 }] [expr { $spine_bottom - 4.0 }] [bus_bits scan_out 20]

# Register ring on the north edge, above the middle of the spine
pin_stretch top [expr { $center - 12.0 }] [expr { $center + 12.0 }] \
  [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 16] \
    ring_out_valid [bus_bits ring_out_data 16]]
