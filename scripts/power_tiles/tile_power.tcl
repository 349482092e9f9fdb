# Tile power at TT from a gate-level activity file

set tile_netlist $env(TILE_NETLIST)
set tile_spef $env(TILE_SPEF)
set saif_file $env(TILE_SAIF)
set saif_scope $env(TILE_SAIF_SCOPE)
set out_dir $env(POWER_OUT)

# TT libraries of the three flavours, as the sign-off power run reads them
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                  OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
                  SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
}

read_verilog $tile_netlist
link_design txp_tile
read_spef $tile_spef

# Port drivers and loads of the tile's sign-off budgets
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load -pin_load 0.010 [all_outputs]

# Read each net's toggle rate and duty from the SAIF file, for the nets of instance scope
proc read_net_activity {path scope} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $text -> scale unit] || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} {
    error "$path: no TIMESCALE or DURATION"
  }
  set seconds [expr {$duration * $scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
  set stack {}
  set nets [dict create]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      if {[join [lrange $stack 0 end-1] /] ne $scope} continue
      set known [expr {$t0 + $t1}]
      set duty [expr {$known > 0 ? double($t1) / $known : 0.0}]
      dict set nets [string map {\\ {}} $name] [list [expr {$tc / $seconds}] $duty]
    }
  }
  return [list $seconds $nets]
}

lassign [read_net_activity $saif_file $saif_scope] seconds nets
puts "tile_power: [dict size $nets] nets over [format %.1f [expr {$seconds * 1e9}]] ns in $saif_file"

# Set every net's activity on each pin of the net and on its port
set annotated 0
set missing 0
dict for {name activity} $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} { incr missing; continue }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}$activity
    incr annotated
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$activity
  }
}

# Count the cell pins, to see how many the file reached
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} continue
  incr pins
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "tile_power: %d of %d cell pins annotated (%.2f%%), %d nets of the file not in the netlist" \
  $annotated $pins $share $missing]

# Refuse a file that leaves pins without activity, as sign-off does below 95%
if {$share < 95.0} {
  puts "tile_power: FAIL, only [format %.2f $share]% of the pins annotated"
  exit 1
}

report_power -digits 6 > $out_dir/power.rpt
report_power -format json -digits 9 > $out_dir/power.json
puts [exec cat $out_dir/power.rpt]

# Gates behind the in_data pins: the port buffers and the isolation gates that they drive
set input_bus [dict create]
foreach port [get_ports in_data*] {
  foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter {direction == input}] {
    set buffer [get_cells -of_objects $load]
    dict set input_bus [get_full_name $buffer] 1
    foreach pin [get_pins -of_objects $buffer -filter {direction == output}] {
      foreach gate_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == input}] {
        dict set input_bus [get_full_name [get_cells -of_objects $gate_pin]] 1
      }
    }
  }
}

# Sum the cells' power by group
set groups {input_bus clock_network registers other}
foreach group $groups {
  set sums($group) {0.0 0.0 0.0 0.0}
  set counts($group) 0
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $input_bus $name]} {
    set group input_bus
  } elseif {[string match ICG* $master] || [regexp {^(clkbuf_|clk_early_delay)} $name]} {
    set group clock_network
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    set group registers
  } else {
    set group other
  }
  incr counts($group)
  set figures {}
  foreach sum $sums($group) value [sta::instance_power $cell [sta::cmd_scene]] {
    lappend figures [expr {$sum + $value}]
  }
  set sums($group) $figures
}

# Write the groups as JSON, in watts
set file [open $out_dir/groups.json w]
set entries {}
foreach group $groups {
  lassign $sums($group) internal switching leakage total
  lappend entries [format {  "%s": {"internal": %.9e, "switching": %.9e, "leakage": %.9e, "total": %.9e, "cells": %d}} \
    $group $internal $switching $leakage $total $counts($group)]
}
puts $file "\{\n[join $entries ",\n"]\n\}"
close $file
foreach group $groups {
  puts [format "tile_power: %-13s %5d cells %.4f mW" $group $counts($group) [expr {1e3 * [lindex $sums($group) 3]}]]
}
puts "tile_power: PASS"
