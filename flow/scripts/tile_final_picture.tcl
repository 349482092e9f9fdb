# Picture of the routed tile

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells and the signal wiring, without the supply grid and the pins, which are its straps too
set hidden {}
foreach control {Nets/Power Nets/Ground {Shape Types/Pins}} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE_FILE)
