# Core clock arrivals and cells of the top

# Drive some pins by a new clock cell with one input A and one output Y, under
# a plain name for the cell and that name with _out for its net. The cells of
# the trunk, the H-tree and the delays are made this way, so that no sizing
# step takes them for its own.
if {![info exists ::top_clock_cells]} {
  set ::top_clock_cells {}
}
proc clock_cell {cell iterms x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set source [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $kept
  }
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $source
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::top_clock_cells $name
  return $inst
}

# Delay a net after its driver by one cell of TOP_CLOCK_DELAY_CELL
proc delay_net {net name x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [clock_cell $::env(TOP_CLOCK_DELAY_CELL) $loads $x $y $name]
  global_connect
  set_dont_touch [get_cells $name]
  return $inst
}

# Find the arrival of the core clock at each pin, midway between early and
# late, as the port budgets count it. An empty corner stands for the only one
# loaded.
proc clock_arrivals {corner pins} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  set arrivals {}
  foreach pin $pins {
    utl::redirectStringBegin
    report_arrival {*}$scene -digits 3 $pin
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

# Clock pins of the tiles and of the top's own registers, clock gates left out
proc tile_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == txp_tile"] -filter "name == clk"]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell ne "txp_tile" && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Print the lowest, highest and mean arrival of some pins under a label, and
# return them
proc report_arrivals {label corner pins} {
  set arrivals [clock_arrivals $corner $pins]
  if {[llength $arrivals] == 0} {
    utl::error FLW 781 "$label: no pin is reached by clk."
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set middle [mean $arrivals]
  puts [format "%s %s %.1f to %.1f ps, mean %.1f ps, spread %.1f ps over %d pins" \
    $label $corner $low $high $middle [expr {$high - $low}] [llength $arrivals]]
  return [list $low $high $middle]
}

# Report the tile pins, the tile registers as the views place them behind
# their pins, and the top's registers at both corners. Return the slow
# corner's figures as {pin_low pin_high register_low register_high}.
proc report_insertion {label} {
  set insertion $::env(TOP_TILE_VIEW_INSERTION)
  foreach corner {slow fast} {
    lassign [report_arrivals "$label tile pins" $corner [tile_clock_pins]] pin_low pin_high pin_mean
    lassign [report_arrivals "$label top registers" $corner [register_clock_pins]] low high
    if {$corner eq "slow"} {
      puts [format "%s tile registers, by the views %.1f ps behind their pins, %.1f to %.1f ps" \
        $label $insertion [expr {$pin_low + $insertion}] [expr {$pin_high + $insertion}]]
      set figures [list $pin_low $pin_high $low $high]
    }
  }
  return $figures
}

# Stop if the tile pins or any register lie outside their windows at the slow
# corner
proc check_insertion {figures} {
  lassign $figures pin_low pin_high low high
  lassign $::env(TOP_TILE_PIN_WINDOW) pin_window_low pin_window_high
  lassign $::env(TOP_REGISTER_WINDOW) window_low window_high
  set insertion $::env(TOP_TILE_VIEW_INSERTION)
  if {$pin_low < $pin_window_low || $pin_high > $pin_window_high} {
    utl::error FLW 782 [format "Tile pins at the slow corner, %.1f to %.1f ps, lie outside %s to %s ps." \
      $pin_low $pin_high $pin_window_low $pin_window_high]
  }
  set low [expr {min($low, $pin_low + $insertion)}]
  set high [expr {max($high, $pin_high + $insertion)}]
  if {$low < $window_low || $high > $window_high} {
    utl::error FLW 783 [format "Registers at the slow corner, %.1f to %.1f ps, lie outside %s to %s ps." \
      $low $high $window_low $window_high]
  }
}
