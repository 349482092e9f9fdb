# Timing repair round on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route.spef
set block [ord::get_db_block]

# Note each net's pins and their places, to find the nets that the repair changes
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Take the plain fillers out, so that new and resized cells find room.
# The decap cells stay, which remove_fillers would take too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
set before [net_pins $block]

# Remove the hold buffers that the check per corner found spare
set trimmed 0
if {[info exists ::env(ECO_TRIM_LIST)] && [file exists $::env(ECO_TRIM_LIST)]} {
  set list [open $::env(ECO_TRIM_LIST)]
  foreach name [split [string trim [read $list]] \n] {
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 793 "No hold buffer $name to remove."
    }
    remove_buffers $name
    incr trimmed
  }
  close $list
}
puts "tile_eco: $trimmed spare hold buffers removed"
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair on the extracted wires. Hold is aimed further by what the check per corner found short,
# since this session's port budgets refer to another register than sign-off's.
global_route -start_incremental
# Where every corner meets the hold margin, only setup is repaired, because this session's hold
# repair pads port paths that the check per corner finds met.
# Where the checks per corner found only a few hold ends short and no setup end, each such end gets a
# delay cell in front of it. A repair of the whole session with the hold aim raised pads every path
# near the aim: one end 3.5 ps short brought 444 hold buffers in release 1.3's base.
set hold_pins {}
set setup_ends 0
foreach corner {ss tt ff} {
  set path $::env(RESULTS_DIR)/5_route_$corner.ends.pins
  if {![file exists $path]} continue
  set in [open $path]
  foreach line [split [read $in] \n] {
    lassign $line kind pin
    if {$kind eq "max"} {
      incr setup_ends
    } elseif {$kind eq "min" && $pin ni $hold_pins} {
      lappend hold_pins $pin
    }
  }
  close $in
}
set targeted [expr {$::env(ECO_REPAIR) && $setup_ends == 0 && [llength $hold_pins] > 0 && [llength $hold_pins] <= 20}]
foreach pin $hold_pins {
  if {[get_pins -quiet $pin] eq ""} {
    set targeted 0
  }
}
if {$targeted} {
  set delayed 0
  foreach pin $hold_pins {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(TILE_HOLD_DELAY_CELL) \
      -buffer_name hold_end_$delayed -net_name hold_end_$delayed
    incr delayed
  }
  puts "tile_eco: $delayed hold ends delayed by $::env(TILE_HOLD_DELAY_CELL)"
} elseif {$::env(ECO_REPAIR) && $::env(ECO_HOLD_EXTRA) > 0} {
  set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_HOLD_EXTRA)}]
  repair_timing_helper
} elseif {$::env(ECO_REPAIR)} {
  repair_timing_helper -setup
}

# Legalize with the untouched cells locked, so that only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $cells [$inst getName]] 1]
  }
}
set after [net_pins $block]

# Unroute the nets whose pins changed or moved, and route them again
set changed 0
dict for {name places} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "tile_eco: $changed nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
set report [open $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type:.*$} [read $report]]]
close $report
puts "tile_eco: $markers violations after detailed routing"
if {$markers} {
  utl::error FLW 792 "The repair's routing left $markers violations, listed in 5_route_eco_drc.rpt."
}

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source [file join [file dirname [info script]] slice_count.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
