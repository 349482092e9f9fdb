# Negative-variance change in metal on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each net's pins, to find the nets that the change touches
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc register_output {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 770 "No register $name."
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 771 "Register $name drives no net."
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A load serves only the scan chain if it is a scan input, or a buffer whose output reaches only such loads
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} continue
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a kind nearest a point, and free its inputs from the tie net
set used {}
proc take_spare {block kind point} {
  global used
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c*_${kind}_* $name] || $name in $used} continue
    set out [$inst findITerm Y]
    if {[$out getNet] ne "NULL"} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 772 "No free $kind spare is left."
  }
  lappend used [$best getName]

  # Free the spare and its tie net from dont_touch while it is rewired
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  return $best
}

proc report_spare {inst point what} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $inst] x y
  puts [format "tile_eco_change: %s is %s at (%.2f, %.2f) um, %.2f um from its loads' centre" \
    $what [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / $dbu}]]
}

set before [net_pins $block]

# The record's negative-variance flag: S00 or S11 negative, status bit 2 of the record.
# The flip-flops hold QN, so the flag is the NAND of the two sign bits' outputs.
set sign_s00 u_output.record_variance\[17\]\$_DFF_P_
set sign_s11 u_output.record_variance\[53\]\$_DFF_P_
set sign_nets [list [register_output $block $sign_s00] [register_output $block $sign_s11]]
lassign [centre [$block findInst $sign_s00]] x0 y0
lassign [centre [$block findInst $sign_s11]] x1 y1

# Place the flag's gate towards the eta touch registers, whose gates it feeds
set touch_points {}
for {set e 0} {$e < 4} {incr e} {
  lappend touch_points [centre [$block findInst u_bin_mask.eta_touch\[$e\]\$_DFF_P_]]
}
set sum_x [expr {$x0 + $x1}]
set sum_y [expr {$y0 + $y1}]
foreach point $touch_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set flag_point [list [expr {$sum_x / 6}] [expr {$sum_y / 6}]]
set flag_gate [take_spare $block nand2 $flag_point]
set flag_net [odb::dbNet_create $block eco_negative_variance]
[$flag_gate findITerm A] connect [lindex $sign_nets 0]
[$flag_gate findITerm B] connect [lindex $sign_nets 1]
[$flag_gate findITerm Y] connect $flag_net
report_spare $flag_gate $flag_point "the flag's NAND2"

# Clear every eta touch bit of a flagged record. The mask bits and the empty flag of the record are
# all formed from these four registers, so the mask reads zero and the empty flag is set. Each QN
# feeds an OR with the flag, and the OR's output takes over every functional load; the scan chain
# keeps the register's own output.
set moved 0
for {set e 0} {$e < 4} {incr e} {
  set register u_bin_mask.eta_touch\[$e\]\$_DFF_P_
  set touch_net [register_output $block $register]
  set point [lindex $touch_points $e]
  set gate [take_spare $block or2 $point]
  set gated_net [odb::dbNet_create $block eco_eta_touch_n_$e]
  foreach iterm [$touch_net getITerms] {
    if {[$iterm isOutputSignal] || [scan_only $iterm]} continue
    $iterm disconnect
    $iterm connect $gated_net
    incr moved
  }
  [$gate findITerm A] connect $touch_net
  [$gate findITerm B] connect $flag_net
  [$gate findITerm Y] connect $gated_net
  report_spare $gate $point "eta touch $e's OR2"
}
# Hold the used spares and the tie nets again
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_c*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "tile_eco_change: [llength $used] spares used, $moved loads moved to the gated touch bits"
if {$moved == 0} {
  utl::error FLW 773 "No functional load of the eta touch registers was found."
}

# Route the nets whose pins changed, and no other
set after [net_pins $block]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
puts "tile_eco_change: [llength $changed] nets to route: [lsort $changed]"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type:.*$} [read $report]]]
close $report
puts "tile_eco_change: $markers violations after detailed routing"
if {$markers} {
  utl::error FLW 774 "The change's routing left $markers violations, listed in 6_0_eco_drc.rpt."
}
check_antennas
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
