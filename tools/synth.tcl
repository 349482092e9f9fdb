# Tile synthesis

lassign $argv output sdc platform threads
set top txp_tile
file mkdir $output $output/reports

set_thread_count $threads

# Read the slow corner's libraries, LVT and RVT ahead of SLVT, whose share is held below
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
flow_source $platform/setRC.tcl

# Bar the scan flops, which come in after the floorplan, and DFFHQx4, which has no scan twin.
# The thin cells are barred as the platform does, to ease routing.
set_dont_use {*DFFHQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -per_port

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Keep every clock gate of the RTL, also one that is always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

# Leave scan_en free, as the layout does
set scan_en_free 1
read_sdc -read_dir /opt/signoff $sdc

# A choices file of an earlier run keeps its operators where the RTL is the same
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $output/stages {*}$like

# Write the netlist and the flow's constraints
write_netlist $output/$top.v
set constraints [open $output/$top.sdc w]
puts $constraints "set scan_en_free 1"
puts $constraints "source [file normalize $sdc]"
close $constraints

# Report size, paths and Vt mix
report_results > $output/reports/results.txt
report_choices > $output/reports/choices.txt
report_cell_usage > $output/reports/cells.txt
report_estimate > $output/reports/estimate.txt
report_checks -path_count 20 > $output/reports/paths.txt

# Hold SLVT to the specification's share of the cells
set cells [get_cells *]
set slvt [llength [lsearch -all -glob [lmap cell $cells { get_property $cell ref_name }] *_SL]]
puts [format "synth: %d cells, %d SLVT (%.1f%%)" [llength $cells] $slvt [expr {100.0 * $slvt / [llength $cells]}]]
if {$slvt > 0.35 * [llength $cells]} {
  error "SLVT cells are over 35% of the tile's cells."
}
