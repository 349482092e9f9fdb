# Flat timing of the top and its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
puts "flat_timing: $mode mode, $corner corner"

# Stop on a missing input, which would leave nets without parasitics
foreach file [concat $::env(FLAT_LIBRARIES) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    puts "flat_timing: FAIL, $file is missing"
    exit 1
  }
}

# Read one corner's libraries and both levels' final netlists. With no LEF
# read, the design is linked for timing alone and keeps its hierarchy, so
# each tile copy can take the tile's parasitics by its path.
foreach library $::env(FLAT_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design txp_top

# Read the top's parasitics, then the tile's for each copy by its path
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == txp_tile"]
if {[llength $tiles] != 16} {
  puts "flat_timing: FAIL, [llength $tiles] tile copies in the top's netlist, not 16"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
puts "flat_timing: [llength [get_cells -hierarchical *]] cells, 16 tile copies with parasitics"

# Time the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Stop if a loaded net is left without parasitics. Outputs that drive
# nothing, such as an adder's unused carry, have none.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set missing 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
  }
}
puts "flat_timing: $missing loaded nets without parasitics"
if {$missing > 0} {
  puts "flat_timing: FAIL, loaded nets have no parasitics"
  exit 1
}

# Write the worst paths, and print the slack figures
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: %s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]

# Fail on any negative slack
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL, $mode $corner misses timing; the worst paths are in $report"
  exit 1
}
puts "flat_timing: PASS, $mode $corner"
