# Constraint and supply checks at global placement

set block [ord::get_db_block]
set faults 0

# Find gaps in the constraints: unconstrained endpoints, ports without delays, unclocked registers, loops
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
puts -nonewline $report
set gaps [llength [regexp -all -inline -line {^Warning.*$} $report]]
puts "tile_checks: check_setup, $gaps warnings"
incr faults $gaps

# Read the constraints again and catch every name that matches nothing
utl::redirectStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set report [utl::redirectStringEnd]
puts -nonewline $report
set unmatched [llength [regexp -all -inline -line {^\[WARNING STA-.*$} $report]]
puts "tile_checks: constraints, $unmatched warnings"
incr faults $unmatched

# Hold every macro to the core, the manufacturing grid and its own space
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$box xMin] % $grid || [$box yMin] % $grid} {
    puts "tile_checks: macro [$inst getName] is unplaced, outside the core or off the grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "tile_checks: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "tile_checks: [llength $macros] macros"

# Find supply pins left open, then check that each supply's grid is whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "tile_checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
puts "tile_checks: $open supply pins open"
incr faults $open

# Check each supply's grid as at the floorplan, since the cells reach their rows only in detailed placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

if {$faults} {
  utl::error FLW 731 "$faults faults in the constraints or the supplies."
}
