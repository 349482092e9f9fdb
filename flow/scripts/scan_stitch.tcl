# Scan chain stitching

# ORFS sources this file inside a procedure, and the procedures below share this
global block
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a port, made if the netlist left the port open
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 721 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[string map {\\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Clock port of a flop, back through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 724 "No clock port found for [$inst getName]."
}

# Group the scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 722 "[$inst getName] is not placed, and the chains follow the first placement."
  }
  dict lappend flops [clock_port $inst] [list {*}[center $inst] $inst]
}

# Group the chains by clock. SCAN_CHAINS lists them as INDEX or INDEX:CLOCK, such as "0 1 2 3" or
# "16:clk 17:clk 18:clk 19:ring_clk". Chain INDEX runs from scan_in[INDEX] to scan_out[INDEX]
# through flops of CLOCK, or of the only clock where none is named.
set clocks {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  if {$clock eq ""} {
    if {[dict size $flops] != 1} {
      utl::error FLW 725 "Chain $index names no clock, and the scan flops have [dict size $flops]."
    }
    set clock [lindex [dict keys $flops] 0]
  }
  dict lappend clocks $clock $index
}
dict for {clock indexes} $clocks {
  if {![dict exists $flops $clock]} {
    utl::error FLW 726 "No scan flop is clocked by $clock."
  }
}
dict for {clock members} $flops {
  if {![dict exists $clocks $clock]} {
    utl::error FLW 727 "[llength $members] scan flops of $clock are on no chain."
  }
}

# Share each clock's flops out by x over its chains, the first chain westmost. Each chain climbs the
# west half of its strip from the south edge and comes back down the east half, so that both its ends
# lie near the south edge.
dict for {clock indexes} $clocks {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set per_chain [expr {int(ceil([llength $members] / double([llength $indexes])))}]
  set position 0
  foreach chain $indexes {
    set group [lrange $members [expr {$position * $per_chain}] [expr {($position + 1) * $per_chain - 1}]]
    incr position
    set half [expr {[llength $group] / 2}]
    set north [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    set order [lmap flop [concat $north $south] { lindex $flop 2 }]

    # Link scan_in, each QN to the next SI, and the last QN to scan_out
    set from [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $from
      set from [output_net $inst QN]
    }

    # Take the tie that the RTL put on scan_out off, and drive the port from the chain
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match TIE* [[$tie getMaster] getName]]} {
          utl::error FLW 723 "scan_out\[$chain\] meets [$tie getName], not only a tie."
        }
        $iterm disconnect
      }
      $bterm disconnect
      odb::dbNet_destroy $old
    }
    $bterm connect $from
    puts "scan_stitch: chain $chain, $clock, [llength $order] flops"
  }
}

# Remove ties left with nothing to drive
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
