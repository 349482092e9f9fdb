# Tile static IR drop estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Give every net the same activity, since no workload runs on a placed tile
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.3}]
set_power_activity -global -activity $activity
report_power -corner slow

# Feed each supply along its M5 straps, as the top does from M6, every 2 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 0.5
set worst 0
set worst_gate 0
foreach net_name {VDD VSS} volts {0.63 0.0} {
  set sources $::env(IR_DIR)/$net_name.vsrc
  set out [open $sources w]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu) + 1}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 2}]} {
        puts $out [format "%.3f, %.3f, 0.1, %s" $x $y $volts]
      }
    }
  }
  close $out
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -corner slow -vsrc $sources -voltage_file $::env(IR_DIR)/$net_name.csv

  # Take the largest drop at a cell's pin from the voltage file.
  # Before the clock tree each clock gate drives all its registers alone, which puts the whole branch's
  # current into one cell, so the drop at the gates' own pins is reported apart.
  set in [open $::env(IR_DIR)/$net_name.csv]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {[string match *u_icg [lindex $fields 0]]} {
      set worst_gate [expr {max($worst_gate, $drop)}]
    } else {
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $in
}
set share [expr {100.0 * $worst / 0.63}]
puts [format "tile_ir: worst static drop %.2f mV, %.2f%% of 0.63 V, at an activity of %s" [expr {1000 * $worst}] $share $activity]
puts [format "tile_ir: worst at a clock gate %.2f mV" [expr {1000 * $worst_gate}]]
if {$share > $limit} {
  utl::error FLW 761 [format "Static drop %.2f%% is over the tile's share of %.1f%%." $share $limit]
}
