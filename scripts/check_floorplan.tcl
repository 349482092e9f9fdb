# Floorplan and scan target check

set passed 0
set failed 0

proc check {name ok figure} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $figure"
  } else {
    incr failed
    puts "FAIL $name: $figure"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Variables of a make file, with $(NAME) resolved from earlier lines; unresolved values keep their $(
proc read_make_settings {path} {
  set settings [dict create]
  set text [string map [list "\\\n" " "] [read [set channel [open $path]]]]
  close $channel
  foreach line [split $text "\n"] {
    regsub {#.*$} $line "" line
    if {![regexp {^\s*(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?)=\s*(.*?)\s*$} $line -> name kind value]} {
      continue
    }
    while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value whole reference] && [dict exists $settings $reference]} {
      set value [string map [list $whole [dict get $settings $reference]] $value]
    }
    if {$kind eq "?" && [dict exists $settings $name]} {
      continue
    }
    if {$kind eq "+" && [dict exists $settings $name]} {
      set value "[dict get $settings $name] $value"
    }
    dict set settings $name $value
  }
  return $settings
}

set script_folder [file dirname [info script]]

if {[catch {

  # Select the level and its targets
  if {![info exists ::env(FLOORPLAN_LEVEL)]} {
    error "FLOORPLAN_LEVEL is not set (tile or top)"
  }
  set level $::env(FLOORPLAN_LEVEL)
  set targets [file join $script_folder floorplan_targets_$level.tcl]
  puts "floorplan: level $level, targets from $targets"
  source $targets
  if {[info exists ::env(FLOORPLAN_CONFIG)]} {
    set flow_config $::env(FLOORPLAN_CONFIG)
  }
  if {[info exists ::env(FLOORPLAN_MACRO_LEFS)]} {
    set macro_lefs $::env(FLOORPLAN_MACRO_LEFS)
  }

  # Read the layout
  if {[info exists ::env(FLOORPLAN_ODB)]} {
    puts "floorplan: reading $::env(FLOORPLAN_ODB)"
    read_db $::env(FLOORPLAN_ODB)
  } elseif {[info exists ::env(FLOORPLAN_DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    set lefs [list $platform/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} {
      lappend lefs $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef [concat $lefs $macro_lefs] {
      if {![file exists $lef]} {
        error "LEF $lef not found"
      }
      read_lef $lef
    }
    if {![file exists $::env(FLOORPLAN_DEF)]} {
      error "DEF $::env(FLOORPLAN_DEF) not found"
    }
    puts "floorplan: reading $::env(FLOORPLAN_DEF)"
    read_def $::env(FLOORPLAN_DEF)
  } else {
    error "neither FLOORPLAN_DEF nor FLOORPLAN_ODB is set"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  check "design" [expr {[$block getName] eq $design}] "[$block getName]"
  puts "floorplan: die [um [$die dx]] x [um [$die dy]] um"

  # Read the flow's settings
  if {![file exists $flow_config]} {
    error "flow settings $flow_config not found"
  }
  puts "floorplan: flow settings from $flow_config"
  set settings [read_make_settings $flow_config]
  set platform_settings [read_make_settings $::env(FLOW_HOME)/platforms/asap7/config.mk]

  # Routing layers
  if {[dict exists $settings MAX_ROUTING_LAYER]} {
    set routing_layer [dict get $settings MAX_ROUTING_LAYER]
    set source $flow_config
  } else {
    set routing_layer [dict get $platform_settings MAX_ROUTING_LAYER]
    set source "the platform's default"
  }
  check "MAX_ROUTING_LAYER" [expr {$routing_layer eq $max_routing_layer}] \
    "$routing_layer from $source, target $max_routing_layer"

  # Supply layers
  set supply_found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $supply_found} {
          lappend supply_found [$layer getName]
        }
      }
    }
  }
  set highest_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set above {}
  foreach name $supply_found {
    if {[[$tech findLayer $name] getRoutingLevel] > $highest_level} {
      lappend above $name
    }
  }
  check "supply layers up to $top_supply_layer" [expr {[llength $above] == 0}] \
    "[expr {[llength $supply_found] ? "supply wiring on [lsort $supply_found]" : {no supply wiring}}]"
  foreach name $supply_layers {
    check "supply straps on $name" [expr {$name in $supply_found}] \
      "[expr {$name in $supply_found ? {present} : {missing}}]"
  }

  # Pin edges and layers
  set edge_faults 0
  set layer_faults 0
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $pin_edges {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set placed 0
    set on_edge 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set placed 1
        set edges {}
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
        if {$wanted in $edges} {
          set on_edge 1
        }
        if {[llength $pin_layers] && [[$box getTechLayer] getName] ni $pin_layers} {
          if {$layer_faults < 5} {
            puts "floorplan: pin $name on [[$box getTechLayer] getName]"
          }
          incr layer_faults
        }
      }
    }
    if {!$on_edge} {
      if {$edge_faults < 5} {
        puts "floorplan: pin $name [expr {$placed ? {off} : {not placed on}}] its edge ([expr {$wanted eq {} ? {none stated} : $wanted}])"
      }
      incr edge_faults
    }
  }
  check "pin edges" [expr {$signal_pins > 0 && $edge_faults == 0}] \
    "$edge_faults of $signal_pins signal pins off their edge"
  if {[llength $pin_layers]} {
    check "pin layers [join $pin_layers /]" [expr {$layer_faults == 0}] "$layer_faults pin shapes on other layers"
  }

  # Scan ports
  foreach port {scan_in scan_out} {
    set count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] "^${port}(\\\[\\d+\\\])?\$"]]
    check "$port ports" [expr {$count == $scan_chains}] "$count, target $scan_chains chains"
  }
  check "scan_en port" [expr {[$block findBTerm scan_en] ne "NULL"}] \
    "[expr {[$block findBTerm scan_en] ne {NULL} ? {present} : {missing}}]"

  # Scan flip-flops, the spare cells' unused flip-flops counted apart
  set scan_flops 0
  set other_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
    } elseif {[string match DFF* $master] && [string match spare_c* [$inst getName]]} {
      incr spare_flops
    } elseif {[string match DFF* $master]} {
      incr other_flops
    }
  }
  check "full scan" [expr {$scan_flops > 0 && $other_flops == 0}] \
    "$scan_flops scan flip-flops, $other_flops others, $spare_flops spare flip-flops aside"

  # Tile outline and utilization
  if {[info exists outline_ratio]} {
    set ratio [expr {double([$die dy]) / [$die dx]}]
    check "outline" [expr {abs($ratio / $outline_ratio - 1.0) * 100.0 <= $outline_tolerance_percent}] \
      "height / width [format %.4f $ratio], target $outline_ratio within $outline_tolerance_percent%"

    set core [$block getCoreArea]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        continue
      }
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
    check "utilization" [expr {abs($utilization - $utilization_percent) <= $utilization_tolerance}] \
      "[format %.1f $utilization]% of [format %.1f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]] um2,\
 target $utilization_percent +- $utilization_tolerance"

    # The flow's starting utilization, which counts the scan flops
    set setting [expr {[dict exists $settings TILE_START_UTILIZATION] ? [dict get $settings TILE_START_UTILIZATION] : "missing"}]
    check "TILE_START_UTILIZATION" [expr {[string is double -strict $setting] && $setting == $utilization_percent}] \
      "$setting, target $utilization_percent"
    if {[dict exists $settings DIE_AREA]} {
      set area [dict get $settings DIE_AREA]
      set ok [expr {[llength $area] == 4 && [string is double -strict [lindex $area 0]]}]
      if {$ok} {
        lassign $area x0 y0 x1 y1
        set ratio [expr {($y1 - $y0) / ($x1 - $x0)}]
        set ok [expr {abs($ratio / $outline_ratio - 1.0) * 100.0 <= $outline_tolerance_percent}]
        set area "$area, height / width [format %.4f $ratio]"
      }
      check "DIE_AREA" $ok $area
    }
  }

  # Tile arrangement at the top
  if {[info exists tile_master]} {
    set tiles {}
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles $inst
      } elseif {[$inst isPlaced]} {
        lappend cells $inst
      }
    }
    set unplaced 0
    foreach tile $tiles {
      if {![$tile isPlaced]} {
        incr unplaced
      }
    }
    check "tiles" [expr {[llength $tiles] == $tile_count && $unplaced == 0}] \
      "[llength $tiles] instances of $tile_master, $unplaced not placed, target $tile_count"

    # rows by the tiles' lower edge, north row first
    set rows [dict create]
    foreach tile $tiles {
      dict lappend rows [[$tile getBBox] yMin] $tile
    }
    set row_keys [lsort -integer -decreasing [dict keys $rows]]
    set sizes [lmap key $row_keys {llength [dict get $rows $key]}]
    check "rows" [expr {[llength $row_keys] == 2 && $sizes eq [list $row_length $row_length]}] \
      "[llength $row_keys] rows ([join $sizes { and }] tiles), target 2 rows of $row_length"

    foreach key $row_keys side {north south} orientation [list $north_orientation $south_orientation] {
      if {$key eq ""} {
        break
      }
      set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $key]]
      set wrong {}
      foreach tile $row {
        if {[$tile getOrient] ne $orientation} {
          lappend wrong "[$tile getName] [$tile getOrient]"
        }
      }
      check "$side row orientation" [expr {[llength $wrong] == 0}] \
        "[expr {[llength $wrong] ? [join $wrong {, }] : {every tile}}], target $orientation"

      # every signal pin of a tile on the edge that faces the spine
      set facing [expr {$side eq "north" ? "south" : "north"}]
      set off 0
      foreach tile $row {
        set outline [$tile getBBox]
        foreach iterm [$tile getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set box [$iterm getBBox]
          if {($facing eq "south" && [$box yMin] > [$outline yMin]) || ($facing eq "north" && [$box yMax] < [$outline yMax])} {
            incr off
          }
        }
      }
      check "$side row pins face the spine" [expr {$off == 0}] "$off tile pins off the $facing edge"

      set channels {}
      foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lappend channels [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
      }
      set widest [tcl::mathfunc::max {*}$channels]
      set narrowest [tcl::mathfunc::min {*}$channels]
      check "$side row channels" [expr {$narrowest >= 0 && $widest <= $channel_max_um * $dbu}] \
        "[um $narrowest] to [um $widest] um, at most $channel_max_um"
    }

    # no standard cell over a tile
    set covered 0
    foreach cell $cells {
      set box [$cell getBBox]
      foreach tile $tiles {
        set outline [$tile getBBox]
        if {[$box xMin] < [$outline xMax] && [$outline xMin] < [$box xMax] &&
            [$box yMin] < [$outline yMax] && [$outline yMin] < [$box yMax]} {
          if {$covered < 5} {
            puts "floorplan: [$cell getName] over [$tile getName]"
          }
          incr covered
          break
        }
      }
    }
    check "keep-outs" [expr {[llength $cells] > 0 && $covered == 0}] \
      "$covered of [llength $cells] placed cells over a tile"
  }

} message]} {
  check "check_floorplan" 0 "could not run: $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
