# Clock tree insertion and timing repair after the tree

source [file join [file dirname [info script]] tile_clock.tcl]

# Hold the spare flip-flops from sizing now that the tree stands, as the other spares are held since
# placement. A dont_touch register stops the tree builder, so they stayed free until now.
set_dont_touch [get_cells spare_c*_dff_*]

report_insertion "tile_cts: tree built,"

# Delay the root while the middle of the registers' arrivals at the slow corner lies over 10 ps, about half
# a root buffer, below the middle of the window, and while the latest arrival, one root buffer later, stays
# 10 ps under the window's top: routing raised the latest arrival by 6 to 8 ps over this step's estimate.
# A delay on the common root costs no skew inside the tile.
proc spread_slow {} {
  set arrivals [register_arrivals slow]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
lassign $::env(TILE_CLOCK_WINDOW) window_low window_high
set middle [expr {($window_low + $window_high) / 2.0}]
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]

# Resize the buffers of the common trunk where the tree leaves the registers' arrivals at the slow
# corner outside the band that the steps below and routing need: 5 ps over the window's bottom and
# 10 ps under its top. The tree builder can put a weak buffer on the trunk and hang every register one
# level deeper. Each trunk buffer has a single load, so another size moves every register alike and
# costs no skew. One size change at a time is kept, the one that leaves the least outside the band,
# while it leaves less than before.
proc band_miss {range band_low band_high} {
  lassign $range low high
  return [expr {max(0.0, $high - $band_high) + max(0.0, $band_low - $low)}]
}
set band [list [expr {$window_low + 5}] [expr {$window_high - 10}]]
set sizes $::env(CTS_BUF_LIST)
set trunk {}
set net $clock_net
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] ni $sizes} break
  lappend trunk $inst
  set net [[$inst findITerm Y] getNet]
}
set upsized 0
set miss [band_miss [spread_slow] {*}$band]
while {$miss > 0} {
  set best {}
  set best_miss $miss
  foreach inst $trunk {
    set size [[$inst getMaster] getName]
    foreach other $sizes {
      if {$other eq $size} continue
      replace_cell [$inst getName] $other
      estimate_parasitics -placement
      set range [spread_slow]
      set other_miss [band_miss $range {*}$band]
      puts [format "tile_cts: trunk %s as %s, slow insertion %.1f to %.1f ps" [$inst getName] $other {*}$range]
      if {$other_miss < $best_miss} {
        set best [list $inst $other]
        set best_miss $other_miss
      }
      replace_cell [$inst getName] $size
    }
  }
  estimate_parasitics -placement
  if {$best eq {}} break
  replace_cell [[lindex $best 0] getName] [lindex $best 1]
  estimate_parasitics -placement
  set miss $best_miss
  incr upsized
}
puts "tile_cts: [llength $trunk] trunk buffers, $upsized resized"
report_insertion "tile_cts: trunk resized,"

set delays 0
set step 0.0
lassign [spread_slow] low high
while {$delays < 4 && ($low + $high) / 2.0 < $middle - 10 && $high + $step <= $window_high - 10} {
  set buffer [insert_buffer -net [$clock_net getName] -buffer_cell $::env(TILE_CLOCK_ROOT_CELL) \
    -buffer_name clk_root_delay_$delays -net_name clk_root_delay_$delays]
  set_dont_touch $buffer
  estimate_parasitics -placement
  incr delays
  set before $high
  lassign [spread_slow] low high
  set step [expr {$high - $before}]
}
puts "tile_cts: $delays root delay buffers of $::env(TILE_CLOCK_ROOT_CELL)"
report_insertion "tile_cts: root delayed,"

# Delay the branches of the registers that only drive output ports by one root buffer. The tree hangs
# them about at the tile's mean arrival, where the early output budget needs a hold buffer or two on
# each bit, while their setup to the ports has most of the period to spare.
set late 0
foreach gate $::env(TILE_LATE_CLOCK_GATES) {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 783 "No clock gate $gate in the tile."
  }
  set buffer [insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell $::env(TILE_CLOCK_ROOT_CELL) \
    -buffer_name clk_out_delay_$late -net_name clk_out_delay_$late]
  set_dont_touch $buffer
  incr late
}
estimate_parasitics -placement
report_insertion "tile_cts: $late output branches delayed,"

# Give the registers that the tree left within 5 ps of the window's bottom at the slow corner a delay
# buffer on their leaf net, since routing lowered the earliest arrival by up to 3 ps
lassign $::env(TILE_CLOCK_WINDOW) window_low window_high
set early {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
  utl::redirectStringBegin
  report_arrival -scene slow -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> arrival_early arrival_late] &&
      ($arrival_early + $arrival_late) / 2.0 < $window_low + 5} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
set lifted 0
dict for {net pins} $early {
  set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(TILE_CLOCK_ROOT_CELL) \
    -buffer_name clk_early_delay_$lifted -net_name clk_early_delay_$lifted]
  set_dont_touch $buffer
  incr lifted
}
estimate_parasitics -placement
report_insertion "tile_cts: [llength [concat {*}[dict values $early]]] early registers on $lifted leaves delayed,"

# Upsize the clock buffers behind the registers that the tree left within 15 ps of the window's top at
# the slow corner, up to their clock gate. Routing and the top's drive raised the latest arrival by up to
# 11 ps over this step's estimate, and in release 1.3's base the latest were the sixteen registers of one
# table word behind a gate whose subtree starts with a BUFx4. A size step is kept where it lowers the
# latest arrival and leaves the earliest in the window's band.
set late_limit [expr {$window_high - 15}]
set late_steps 0
foreach round {1 2 3} {
  set buffers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    utl::redirectStringBegin
    report_arrival -scene slow -digits 3 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> arrival_early arrival_late] ||
        ($arrival_early + $arrival_late) / 2.0 <= $late_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 3} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] ni $sizes} break
      if {[$inst getName] ni $buffers} {
        lappend buffers [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {$buffers eq {}} break
  set changed 0
  foreach name $buffers {
    lassign [spread_slow] low high
    set size [[[ord::get_db_block] findInst $name] getMaster]
    set index [lsearch -exact $sizes [$size getName]]
    if {$index + 1 >= [llength $sizes]} continue
    replace_cell $name [lindex $sizes [expr {$index + 1}]]
    estimate_parasitics -placement
    lassign [spread_slow] new_low new_high
    if {$new_high < $high && $new_low >= [lindex $band 0]} {
      incr changed
      incr late_steps
    } else {
      replace_cell $name [$size getName]
      estimate_parasitics -placement
    }
  }
  if {$changed == 0} break
}
report_insertion "tile_cts: $late_steps size steps behind the latest registers,"

# Time the ports against the built tree, by the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_skew -hold -corner fast

# Repair setup and hold at both corners, then legalize the new cells
repair_timing_helper
detailed_placement
estimate_parasitics -placement

check_insertion [report_insertion "tile_cts: after repair,"]
foreach corner {slow fast} {
  puts [format "tile_cts: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

source [file join [file dirname [info script]] slice_count.tcl]
