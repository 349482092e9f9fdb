# Core clock trunk, H-tree and register branches

source [file join [file dirname [info script]] top_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {$::env(TOP_SPINE_BOTTOM) + $::env(TOP_SPINE_HEIGHT) / 2.0}]

# Drop the planned arrivals, which the tree replaces
unset_clock_latency [get_clocks clk]
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == txp_tile"] -filter "name == clk"]

# Insert one clock buffer before some pins, under a plain name for its cell and
# that name with _out for its net
proc clock_buffer {cell pins x y name} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_out
  lappend ::top_clock_cells $name
  return $inst
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Tile columns, west to east, by the x of their clk pins
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txp_tile"} continue
  set box [[$inst findITerm clk] getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0) / double($dbu)}]
  dict lappend columns $x [$inst findITerm clk]
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 8} {
  utl::error FLW 784 "The tile clk pins stand in [llength $column_x] columns, not 8."
}

proc nearest_column {x} {
  upvar column_x column_x
  set best 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  return $best
}

# Registers that capture the track inputs
set input_registers {}
foreach cell [get_fanout -from [get_ports {trk0_valid trk0_data[*] trk1_valid trk1_data[*]}] -endpoints_only -only_cells] {
  dict set input_registers [get_full_name $cell] 1
}

# Sort the clock port's loads: each register goes to a branch of its nearest
# column, the input registers to one of their own, and each clock gate gets a
# branch of its own
set ungated {}
set gates {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "txp_tile"} continue
  set column [nearest_column [center_x $inst]]
  if {[string match ICG* $master]} {
    dict lappend gates $column $inst
  } else {
    set kind [expr {[dict exists $input_registers [string map {\\ {}} [$inst getName]]] ? "input" : "branch"}]
    dict lappend ungated $column:$kind [$inst getName]/[[$iterm getMTerm] getName]
  }
}

# Build each column's tap: the two tile pins and the roots of its branches.
# The trunk and the H-tree are built of inverters, an even number on every
# way, since an inverter stage on a long wire is faster than a buffer.
# The branch roots are delayed after the tree is grown, each by its own
# registers' arrival. Branches of input registers are aimed earlier by
# TOP_INPUT_ADVANCE, and a gate's branch is one when most of its registers are.
set branch_cell BUFx4_ASAP7_75t_L
set ::top_branches {}
set ::top_branch_advance {}
set tree_nets {}
set taps {}
foreach x $column_x {
  set column [lsearch $column_x $x]
  set loads [dict get $columns $x]
  foreach kind {branch input} {
    if {![dict exists $ungated $column:$kind]} continue
    set pins [dict get $ungated $column:$kind]
    set name clk_${kind}_$column
    set buffer [clock_buffer $branch_cell [get_pins $pins] [expr {$x + 1.0}] \
      [expr {$middle - ($kind eq "input" ? 2.0 : 1.0)}] $name]
    lappend loads [$buffer findITerm A]
    lappend tree_nets ${name}_out
    dict set ::top_branches $name [lmap pin $pins {file dirname $pin}]
    dict set ::top_branch_advance $name [expr {$kind eq "input" ? $::env(TOP_INPUT_ADVANCE) : 0}]
  }
  if {[dict exists $gates $column]} {
    foreach gate [dict get $gates $column] {
      set index [llength [lsearch -all $tree_nets clk_gated_*]]
      set name clk_gate_$index
      set buffer [clock_buffer $branch_cell [get_pins [$gate getName]/CLK] [expr {$x - 1.0}] \
        [expr {$middle + 1.0 + $index}] $name]
      lappend loads [$buffer findITerm A]
      set gated [[$gate findITerm GCLK] getNet]
      $gated rename clk_gated_$index
      lappend tree_nets clk_gated_$index
      set members {}
      set inputs 0
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          lappend members [[$iterm getInst] getName]
          incr inputs [dict exists $input_registers [string map {\\ {}} [[$iterm getInst] getName]]]
        }
      }
      dict set ::top_branches $name $members
      dict set ::top_branch_advance $name [expr {2 * $inputs > [llength $members] ? $::env(TOP_INPUT_ADVANCE) : 0}]
    }
  }
  lappend taps [clock_cell $::env(TOP_CLOCK_TRUNK_CELL) $loads $x $middle clk_tap_$column]
}

# Join the taps in pairs, level by level, up to the root at the middle of the
# spine. Every tap then lies the same distance from the root.
set nodes $taps
set level 3
while {[llength $nodes] > 1} {
  set joined {}
  foreach {west east} $nodes {
    set x [expr {([center_x $west] + [center_x $east]) / 2.0}]
    set cell [expr {[llength $nodes] == 2 ? $::env(TOP_CLOCK_ROOT_CELL) : $::env(TOP_CLOCK_TRUNK_CELL)}]
    lappend joined [clock_cell $cell [list [$west findITerm A] [$east findITerm A]] $x $middle \
      clk_h${level}_[llength $joined]]
  }
  set nodes $joined
  incr level -1
}
set root [lindex $nodes 0]

# Run the trunk from the clk port along the middle of the spine to the root,
# an inverter at the port and one halfway
set port_pin [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]
set port_box [lindex [$port_pin getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set stage $root
set length [expr {[center_x $root] - $port_x}]
for {set step 1} {$step <= 2} {incr step} {
  set x [expr {[center_x $root] - $step * $length / 2.0 + ($step == 2 ? 2.0 : 0.0)}]
  set stage [clock_cell $::env(TOP_CLOCK_TRUNK_CELL) [list [$stage findITerm A]] $x $middle clk_trunk_$step]
}
puts [format "top_clock: trunk of 2 inverters over %.1f um, H-tree of %d taps, %d register branches, %d of input registers" \
  $length [llength $taps] [dict size $::top_branches] \
  [llength [lsearch -all -not [dict values $::top_branch_advance] 0]]]

# Connect the new cells' supplies, and keep the hand-built cells out of later
# sizing
global_connect
set_dont_touch [get_cells $::top_clock_cells]

# Grow trees below the register branches and the clock gates, and for the
# ring clock from its port. Nets that are not listed keep their hand-built
# buffers.
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(TOP_CLOCK_BUFFERS) -max_skew 20 -max_sink_slew 40]
puts "top_clock: trees for $tree_nets"
