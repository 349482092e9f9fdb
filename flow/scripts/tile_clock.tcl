# Clock insertion of the tile's registers

# Find the arrival at each register clock pin, midway between early and late, as the port budgets count it.
# Clock gates are not sinks of the tree and are left out.
# The arrivals are read with the drive that the top's tree gives the clk pin, an inverter of its taps. The
# constraints' port driver is far weaker, and with it the tile read its registers 6 ps later than flat
# timing at the top did (release 1.3's base), so the window held in the tile and failed at the top.
proc register_arrivals {corner} {
  set_driving_cell -lib_cell $::env(TILE_CLOCK_PIN_DRIVER) -pin Y [get_ports clk]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 3 $pin
    set text [utl::redirectStringEnd]
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print the insertion at both corners under a label, and return the slow corner's lowest and highest
proc report_insertion {label} {
  foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
      $label $corner $low $high [mean $arrivals] [expr {$high - $low}] [llength $arrivals]]
    if {$corner eq "slow"} {
      set range [list $low $high]
    }
  }
  return $range
}

# Stop if a register lies outside the insertion window at the slow corner
proc check_insertion {range} {
  lassign $::env(TILE_CLOCK_WINDOW) window_low window_high
  lassign $range low high
  if {$low < $window_low || $high > $window_high} {
    utl::error FLW 781 [format "Clock insertion at the slow corner, %.1f to %.1f ps, is outside %s to %s ps." \
      $low $high $window_low $window_high]
  }
}
