# Pictures of the routed top

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the tiles, the cells and the signal and clock routing, without the
# supply mesh that covers them
set options {}
foreach option {Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
save_image -width 2400 {*}$options $::env(PICTURE_FILE)

# Draw the middle of the spine, where the mid-row registers stand
set block [ord::get_db_block]
set center [expr {[[$block getDieArea] xMax] / 2.0 / [$block getDbUnitsPerMicron]}]
set spine_bottom $::env(TOP_SPINE_BOTTOM)
set spine_top [expr {$spine_bottom + $::env(TOP_SPINE_HEIGHT)}]
save_image -width 2400 -area [list [expr {$center - 40}] [expr {$spine_bottom - 4}] [expr {$center + 40}] \
  [expr {$spine_top + 4}]] {*}$options [file rootname $::env(PICTURE_FILE)]_spine.png
