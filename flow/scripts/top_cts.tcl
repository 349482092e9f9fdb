# Clock arrivals after the tree, and timing repair

source [file join [file dirname [info script]] top_clock.tcl]

# Hold the spare flip-flops from sizing now that the tree stands, as the other spares are held since
# placement. A dont_touch register stops the tree builder, so they stayed free until now.
set_dont_touch [get_cells spare_c*_dff_*]

set block [ord::get_db_block]
estimate_parasitics -placement
report_insertion "top_cts: tree built,"

# Delay the root, after the clk port, until the tile pins reach their aim at
# the slow corner. A delay on the common root costs no skew.
set pin_target $::env(TOP_TILE_PIN_AIM)
set clock_net [[$block findBTerm clk] getNet]
set middle [expr {$::env(TOP_SPINE_BOTTOM) + $::env(TOP_SPINE_HEIGHT) / 2.0}]
set delays 0
while {[mean [clock_arrivals slow [tile_clock_pins]]] < $pin_target - 8 && $delays < 16} {
  delay_net $clock_net clk_root_delay_$delays [expr {2.0 + $delays}] $middle
  estimate_parasitics -placement
  incr delays
}
puts "top_cts: $delays root delay buffers of $::env(TOP_CLOCK_DELAY_CELL)"
set pin_mean [mean [clock_arrivals slow [tile_clock_pins]]]

# Delay each register branch until its registers reach the tile registers'
# arrival, the tile pins' mean arrival and the insertion that the tile's views
# hold. Each branch root gets buffers while its registers' mean lies over half
# a buffer early. Branches of input registers aim earlier, but no nearer than
# 45 ps to the start of the register window on the estimated wires, since on
# the routed wires they arrive up to 35 ps earlier.
set target [expr {$pin_mean + $::env(TOP_TILE_VIEW_INSERTION)}]
set earliest [expr {[lindex $::env(TOP_REGISTER_WINDOW) 0] + 45.0}]
puts [format "top_cts: tile pins at %.1f ps, register target %.1f ps" $pin_mean $target]
dict for {branch members} $::top_branches {
  set pins [get_pins [lmap member $members { string cat $member /CLK }]]
  set box [[$block findInst $branch] getBBox]
  set x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
  set branch_mean [mean [clock_arrivals slow $pins]]
  set before $branch_mean
  set aim [expr {max($target - [dict get $::top_branch_advance $branch], $earliest)}]
  set count 0
  while {$branch_mean < $aim - 8 && $count < 24} {
    delay_net [[[$block findInst $branch] findITerm Y] getNet] ${branch}_delay_$count $x \
      [expr {$middle - 3.0 - $count % 6}]
    estimate_parasitics -placement
    set branch_mean [mean [clock_arrivals slow $pins]]
    incr count
  }
  puts [format "top_cts: %s, %d registers, %.1f ps, %d delay buffers, now %.1f ps, aim %.1f ps" $branch \
    [llength $members] $before $count $branch_mean $aim]
}
report_insertion "top_cts: branches delayed,"

# Time the ports against the built tree, by the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# Repair setup, then hold, at both corners, and legalize the new cells
set before [llength [$block getInsts]]
repair_timing_helper -setup
set after_setup [llength [$block getInsts]]

# Free the platform's hold buffers for the hold repair alone. The input ports'
# budgets leave no early margin, and the clock's 5% derate over the long
# insertion takes about 55 ps at the FF corner, which one hold buffer covers
# where it takes several plain ones.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]
puts [format "top_cts: setup repair added %d cells, hold repair %d" [expr {$after_setup - $before}] \
  [expr {[llength [$block getInsts]] - $after_setup}]]
detailed_placement
estimate_parasitics -placement

# The windows are checked on the extracted wires of the routed top, since
# the estimated tree reads about 20 ps late
report_insertion "top_cts: after repair,"
foreach corner {slow fast} {
  puts [format "top_cts: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
