# Placed top: timing, congestion and the placed DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_SCRIPTS)/top_clock_plan.tcl
set out $::env(TOP_PLACE_DIR)

# Write the placed DEF
write_def $out/txp_top.def

# Group the paths by interface
set tiles [get_cells -filter "ref_name == txp_tile"]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name into_tiles -from [all_registers] -to $tiles
group_path -name out_of_tiles -from $tiles -to [all_registers]

# Time the placement at the slow and fast corners
estimate_parasitics -placement
puts "Setup, slow corner, worst path of each group"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance} \
  > $out/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/hold_fast.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Route globally and report overflow
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Setup after global routing, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_worst_slack -max
report_tns -max

# Count the wires across each channel and map the spine's track use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom $::env(TOP_SPINE_BOTTOM)
set spine_top [expr { $spine_bottom + $::env(TOP_SPINE_HEIGHT) }]
set north {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq "txp_tile" && [$box yMin] >= $spine_top * $dbu - 1 } {
    lappend north [list [$box xMin] [$box xMax]]
  }
}
set north [lsort -integer -index 0 $north]
set cuts {}
for { set column 1 } { $column < [llength $north] } { incr column } {
  set west [lindex $north [expr { $column - 1 }] 1]
  set east [lindex $north $column 0]
  lappend cuts [format %.3f [expr { ($west + $east) / 2.0 / $dbu }]]
}
write_guides $out/txp_top.guide
set die [$block getDieArea]
puts [exec $::env(PYTHON_EXE) $::env(TOP_SCRIPTS)/top_congestion.py $out/txp_top.guide --dbu $dbu \
  --die [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }] \
  --spine $spine_bottom $spine_top --cuts {*}$cuts --table $out/spine_tracks.txt --map $out/congestion.png]

# Check that every supply shape is joined to the grid
check_power_grid -net VDD
check_power_grid -net VSS
