# Core clock insertion across both levels

set corner $::env(FLAT_CORNER)
puts "clock_insertion: $corner corner"

# Stop on a missing input, which would leave nets without parasitics
foreach file [concat $::env(FLAT_LIBRARIES) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    puts "clock_insertion: FAIL, $file is missing"
    exit 1
  }
}

# Read one corner's libraries, both levels' final netlists and their
# parasitics. With no LEF read, the design is linked for timing alone and
# keeps its hierarchy, so each tile copy takes the tile's parasitics by its
# path.
foreach library $::env(FLAT_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design txp_top
read_spef $::env(FLAT_TOP_SPEF)
set tiles {}
foreach tile [get_cells -filter "ref_name == txp_tile"] {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  lappend tiles [get_full_name $tile]
}
if {[llength $tiles] != 16} {
  puts "clock_insertion: FAIL, [llength $tiles] tile copies in the top's netlist, not 16"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Find the arrival of clk at a pin, midway between early and late, as the port
# budgets count it
proc arrival {pin} {
  utl::redirectStringBegin
  report_arrival -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Tile clk pins
set pin_arrival {}
foreach tile $tiles {
  dict set pin_arrival $tile [arrival [get_pins $tile/clk]]
}

# Every register of both levels that clk reaches, clock gates left out. A
# tile register also counts from its own tile's clk pin.
set arrivals {top {} tile {} all {}}
set behind {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  set value [arrival $pin]
  if {$value eq ""} continue
  set tile [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $pin_arrival $tile]} {
    dict lappend arrivals tile $value
    lappend behind [expr {$value - [dict get $pin_arrival $tile]}]
  } else {
    dict lappend arrivals top $value
  }
  dict lappend arrivals all $value
}

proc range_of {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Report the tile pins, each level and all registers together
set faults 0
lassign [range_of [dict values $pin_arrival]] pin_low pin_high
puts [format "clock_insertion: %s tile clk pins %.1f to %.1f ps" $corner $pin_low $pin_high]
lassign [range_of $behind] behind_low behind_high
puts [format "clock_insertion: %s tile registers behind their pins %.1f to %.1f ps" $corner $behind_low $behind_high]
foreach level {top tile all} {
  set values [dict get $arrivals $level]
  lassign [range_of $values] low high
  puts [format "clock_insertion: %s %-4s registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps over %d" $corner \
    $level $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}] [llength $values]]
}

# Hold the insertion and its spread to the specification's limits
lassign [range_of [dict get $arrivals all]] low high
if {$high > $::env(INSERTION_LIMIT)} {
  puts [format "clock_insertion: FAIL, insertion %.1f ps is over %s ps" $high $::env(INSERTION_LIMIT)]
  incr faults
}
if {$high - $low > $::env(SPREAD_LIMIT)} {
  puts [format "clock_insertion: FAIL, spread %.1f ps is over %s ps" [expr {$high - $low}] $::env(SPREAD_LIMIT)]
  incr faults
}

# Hold the SS corner to the arrival windows as well
if {[info exists ::env(INSERTION_WINDOWS)]} {
  lassign $::env(INSERTION_WINDOWS) pin_from pin_to behind_from behind_to from to
  foreach {what value_low value_high window_low window_high} [list "tile clk pins" $pin_low $pin_high $pin_from $pin_to \
      "tile registers behind their pins" $behind_low $behind_high $behind_from $behind_to \
      "registers" $low $high $from $to] {
    if {$value_low < $window_low || $value_high > $window_high} {
      puts [format "clock_insertion: FAIL, %s at %.1f to %.1f ps lie outside %s to %s ps" $what \
        $value_low $value_high $window_low $window_high]
      incr faults
    }
  }
}

if {$faults} {
  exit 1
}
puts "clock_insertion: PASS, $corner"
