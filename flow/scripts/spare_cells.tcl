# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# One cluster: kind, cell and count. The kit has no two-input multiplexer, so AO22 with a
# spare inverter on one select stands in for it.
set spare_kinds {
  inv INVx1 2  buf BUFx2 1  nand2 NAND2x1 2  nor2 NOR2x1 2  and2 AND2x2 2  or2 OR2x2 2
  aoi21 AOI21x1 1  oai21 OAI21x1 1  xor2 XOR2x1 1  ao22 AO22x1 1  dff DFFHQNx1 1
}
set spare_vt $::env(SPARE_VT)
set spare_tie [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
if {$spare_tie eq "NULL"} {
  utl::error FLW 760 "No tie cell TIELOx1_ASAP7_75t_$spare_vt."
}

# Find the cluster centres, x y pairs in um
set centres $::env(SPARE_CLUSTERS)
if {[llength $centres] % 2} {
  utl::error FLW 761 "SPARE_CLUSTERS holds an odd number of coordinates."
}

# Snap a point to the site grid and the rows, inside the core
proc spare_snap {value low high step} {
  set value [expr {max($low, min($value, $high))}]
  return [expr {$low + (($value - $low) / $step) * $step}]
}

set cluster 0
set created 0
foreach {cx cy} $centres {
  set label [format "spare_c%02d" $cluster]

  # Create the tie cell and its net
  set tie [odb::dbInst_create $block $spare_tie ${label}_tie]
  set low_net [odb::dbNet_create $block ${label}_lo]
  foreach mterm [$spare_tie getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      odb::dbITerm_connect [$tie findITerm [$mterm getName]] $low_net
    }
  }
  set members [list $tie]

  # Create the spares, every input on the tie net and every output left open
  foreach {kind cell count} $spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      utl::error FLW 762 "No spare cell ${cell}_ASAP7_75t_$spare_vt."
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${label}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          odb::dbITerm_connect [$inst findITerm [$mterm getName]] $low_net
        }
      }
      lappend members $inst
      incr created
    }
  }

  # Place the cluster in two rows at its centre, and leave the legalizing to detailed placement
  set widths 0
  foreach inst $members {
    incr widths [[$inst getMaster] getWidth]
  }
  set half [expr {($widths + 1) / 2}]
  set x0 [spare_snap [expr {round($cx * $dbu) - $half / 2}] [$core xMin] [expr {[$core xMax] - $half}] $site_width]
  set y0 [spare_snap [expr {round($cy * $dbu)}] [$core yMin] [expr {[$core yMax] - 2 * $row_height}] $row_height]
  set x $x0
  set y $y0
  foreach inst $members {
    if {$x + [[$inst getMaster] getWidth] > $x0 + $half + $site_width && $y == $y0} {
      set x $x0
      set y [expr {$y0 + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr created
  incr cluster
}
global_connect

# Keep repair and sizing off the spares and their tie nets. The flip-flops stay free, since the
# clock tree builder stops on a dont_touch register, and their clock pins are tied, so the tree
# never reaches them.
set spare_insts {}
set spare_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name]} continue
  if {![string match *_dff_* $name]} {
    lappend spare_insts $name
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_lo [$net getName]]} {
    lappend spare_nets [$net getName]
  }
}
set_dont_touch [get_cells $spare_insts]
set_dont_touch [get_nets $spare_nets]
puts "spare_cells: $cluster clusters, $created cells with their tie cells, [llength $spare_insts] of them dont_touch"
