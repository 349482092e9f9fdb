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
proc early_late {pin} {
  utl::redirectStringBegin
  report_arrival -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

proc arrival {pin} {
  set times [early_late $pin]
  if {$times eq ""} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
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
set tile_early {}
set tile_late {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  set times [early_late $pin]
  if {$times eq ""} continue
  lassign $times early late
  set value [expr {($early + $late) / 2.0}]
  set tile [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $pin_arrival $tile]} {
    dict lappend tile_early $tile $early
    dict lappend tile_late $tile $late
    dict lappend arrivals tile $value
    lappend behind [expr {$value - [dict get $pin_arrival $tile]}]
  } else {
    dict lappend arrivals top $value
  }
  dict lappend arrivals all $value
}

set tile_means {}
foreach tile $tiles {
  set early [dict get $tile_early $tile]
  set late [dict get $tile_late $tile]
  dict set tile_means $tile [list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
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

# Clock offsets across the tile's edge, as the hold check sees them: the
# mean late arrival at a tile's registers less the launch register's early
# arrival at each input, and the capture register's late arrival less the
# tile's mean early arrival at each output. The common part of both clock
# paths counts once, as in the timer's reconvergence credit. The scan links
# run from tile to tile and are reported on their own. The scan enable is
# held by the mode and has no such path.
proc hold_path {through} {
  utl::redirectStringBegin
  report_checks -path_delay min -through $through -format full_clock_expanded -digits 2
  set text [utl::redirectStringEnd]
  set clocks {}
  set credit ""
  set inside {}
  set hold ""
  set data ""
  set at_port 0
  foreach line [split $text \n] {
    if {[regexp {^Endpoint: \S+ \(output port} $line]} {
      set at_port 1
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\S\s+(\S+)/CLK \(} $line -> delay time pin]} {
      lappend clocks $time $pin
    } elseif {[llength $clocks] == 2 && $data eq ""
              && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\S\s+(\S+)/\S+ \(} $line -> delay time pin]} {
      lappend inside [list $pin [expr {$time - $delay}] $time]
    }
    regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> credit
    regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line -> hold
    if {$data eq ""} {
      regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> data
    }
  }
  return [list $clocks $credit $inside $hold $data $at_port]
}

set sides {}
set shortest {}
set tightest {}
foreach tile $tiles {
  lassign [dict get $tile_means $tile] mean_early mean_late
  foreach pin [get_pins $tile/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {clk scan_en}} continue
    set direction [get_property $pin direction]
    lassign [hold_path $pin] clocks credit inside hold data at_port
    # A path to a port of the top is timed against the port's own budget, whose capture clock, where
    # the budget names a reference register, is that register's
    if {$direction eq "output" && $at_port && [llength $clocks] in {2 4} && $data ne ""} {
      dict incr sides "ends at a port"
      continue
    }
    set within {}
    foreach step $inside {
      if {[string first $tile/ [lindex $step 0]] == 0} {
        lappend within $step
      }
    }
    if {[llength $clocks] != 4 || $credit eq "" || $hold eq "" || $data eq "" || ![llength $within]} {
      puts "clock_insertion: no register-to-register hold path through [get_full_name $pin]"
      dict incr sides unpathed
      continue
    }
    lassign $clocks launch launch_pin capture capture_pin
    if {$direction eq "input"} {
      set offset [expr {$mean_late + $credit - $launch}]
      set at_pin [lindex $within 0 1]
      set spine [expr {$at_pin - $launch}]
      set budget [expr {$at_pin - $mean_late - $credit}]
      set side inputs
    } else {
      set offset [expr {$capture + $credit - $mean_early}]
      set at_pin [lindex $within end 2]
      set spine [expr {$data - $at_pin}]
      set budget [expr {$spine - $hold - $offset}]
      set side outputs
    }
    if {[string match scan_* $name]} {
      set side "scan $side"
    }
    if {![dict exists $sides $side] || $offset > [lindex [dict get $sides $side] 0]} {
      dict set sides $side [list $offset [get_full_name $pin] $launch_pin $capture_pin]
    }
    if {![dict exists $shortest $side] || $spine < [lindex [dict get $shortest $side] 0]} {
      dict set shortest $side [list $spine [get_full_name $pin]]
    }
    if {![dict exists $tightest $side] || $budget < [lindex [dict get $tightest $side] 0]} {
      dict set tightest $side [list $budget [get_full_name $pin]]
    }
  }
}
foreach side {inputs outputs {scan inputs} {scan outputs}} {
  if {![dict exists $sides $side]} {
    puts "clock_insertion: FAIL, no hold path across the tile's $side"
    incr faults
    continue
  }
  lassign [dict get $sides $side] offset pin launch_pin capture_pin
  puts [format "clock_insertion: %s offset at the tile's %s %.1f ps, at %s (%s to %s)" $corner $side $offset \
    $pin $launch_pin $capture_pin]
  lassign [dict get $shortest $side] spine pin
  puts [format "clock_insertion: %s shortest spine path at the tile's %s %.1f ps, at %s" $corner $side $spine $pin]
  lassign [dict get $tightest $side] budget pin
  puts [format "clock_insertion: %s tightest early budget that the layout gives the tile's %s %.1f ps, at %s" \
    $corner $side $budget $pin]
}
if {[dict exists $sides "ends at a port"]} {
  puts "clock_insertion: [dict get $sides {ends at a port}] tile outputs reach a port of the top, with no register behind"
}
if {[dict exists $sides unpathed]} {
  puts "clock_insertion: FAIL, [dict get $sides unpathed] tile pins without a hold path"
  incr faults
}

# Hold the offsets to what the tile's port budgets assume. The budgets give
# limits at SS and FF alone, so the TT session, run for its arrivals, names
# OFFSET_LIMITS=none and reports its offsets without holding them. A missing
# or malformed value still fails, and so does none at another corner.
if {[info exists ::env(OFFSET_LIMITS)] && $::env(OFFSET_LIMITS) eq "none"} {
  if {$corner ne "tt"} {
    puts "clock_insertion: FAIL, offsets not held at the $corner corner, where the budgets give limits"
    incr faults
  } else {
    puts "clock_insertion: $corner offsets reported, not held: the tile's port budgets give limits at SS and FF"
  }
} elseif {![info exists ::env(OFFSET_LIMITS)] || [llength $::env(OFFSET_LIMITS)] != 2} {
  puts "clock_insertion: FAIL, no offset limits for the tile's inputs and outputs"
  incr faults
} else {
  foreach side {inputs outputs} limit $::env(OFFSET_LIMITS) {
    if {![dict exists $sides $side]} continue
    set offset [lindex [dict get $sides $side] 0]
    if {$offset > $limit} {
      puts [format "clock_insertion: FAIL, %s offset at the tile's %s %.1f ps is over the budgets' %s ps" $corner \
        $side $offset $limit]
      incr faults
    }
  }
}

if {$faults} {
  exit 1
}
puts "clock_insertion: PASS, $corner"
