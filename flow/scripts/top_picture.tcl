# Pictures of the placed top

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_PLACE_DIR)/txp_top.def

# Draw the tiles, the cells and the pins, without the supply mesh
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$hidden $::env(TOP_PLACE_DIR)/txp_top.png

# Draw the middle of the spine, where the mid-row registers stand
set spine_bottom $::env(TOP_SPINE_BOTTOM)
set spine_top [expr { $spine_bottom + $::env(TOP_SPINE_HEIGHT) }]
set block [ord::get_db_block]
set center [expr { [[$block getDieArea] xMax] / 2.0 / [$block getDbUnitsPerMicron] }]
save_image -width 2400 -area [list [expr { $center - 60 }] [expr { $spine_bottom - 5 }] \
  [expr { $center + 60 }] [expr { $spine_top + 5 }]] {*}$hidden $::env(TOP_PLACE_DIR)/txp_top_spine.png
