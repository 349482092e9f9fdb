# Timing check of the routed tile on extracted wires, one corner a session

# Read one corner's libraries only, as sign-off does. The port budgets then refer to the register
# nearest this corner's mean arrival, which the flow's sessions with both corners can't choose.
set corner $::env(ECO_CORNER)
foreach library $::env(ECO_LIBRARIES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# Extract once, in a session that writes no database, since extraction drops the router's patches
if {![file exists $::env(RESULTS_DIR)/5_route.spef] ||
    [file mtime $::env(RESULTS_DIR)/5_route.spef] < [file mtime $::env(RESULTS_DIR)/5_route.odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
}
read_spef $::env(RESULTS_DIR)/5_route.spef

# Count the ends that miss setup or hold by the tile's margins
set hold_margin $::env(TILE_HOLD_MARGIN)
set ends 0
set end_pins {}
foreach {kind margin} [list max $::env(TILE_SETUP_MARGIN) min $hold_margin] {
  utl::redirectStringBegin
  report_checks -path_delay $kind -format end -group_path_count 100000 -slack_max [expr {$margin - 0.001}]
  set lines [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+-?[\d.]+} [utl::redirectStringEnd]]
  incr ends [llength $lines]
  foreach line $lines {
    lappend end_pins "$kind [lindex $line 0]"
  }
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "tile_eco: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; %d ends to repair" $corner \
  $setup [total_negative_slack -max] $hold $ends]

# Hand the count and the hold shortfall to the repair round
set out [open $::env(ECO_ENDS) w]
puts $out "$ends [expr {max(0.0, $hold_margin - $hold)}]"
close $out
set out [open $::env(ECO_ENDS).pins w]
puts -nonewline $out [join $end_pins \n]
close $out

# Take out the hold buffers that the extracted wires show to be spare: each one, slackest first, whose
# path keeps the flow's hold aim without its delay. The repair pads at placement and global-route
# estimates, and on the port paths it padded well beyond its aim. The repair round removes the
# listed buffers and routes their nets again.
if {[info exists ::env(ECO_TRIM_LIST)] && $::env(ECO_TRIM_LIST) ne ""} {
  set keep $::env(HOLD_SLACK_MARGIN)
  set candidates {}
  foreach inst [get_cells hold*] {
    if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    lappend candidates [list [get_property [get_pins $name/Y] slack_min] $name]
  }
  set trimmed {}
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $entry 1]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_min_$edge] -
        [get_property [get_pins $name/A] arrival_min_$edge])}]
    }
    if {[get_property [get_pins $name/Y] slack_min] - $delay < $keep} continue
    remove_buffers $name
    lappend trimmed $name
  }
  set out [open $::env(ECO_TRIM_LIST) w]
  puts -nonewline $out [join $trimmed \n]
  close $out
  puts [format "tile_eco: %s %d of %d hold buffers spare, hold WNS %.1f ps without them" $corner \
    [llength $trimmed] [llength $candidates] [worst_slack -min]]
}

