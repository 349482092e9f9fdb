# Setup repair on the placement

source $::env(TOP_SCRIPTS)/top_clock_plan.tcl

# Repair setup before legalization, because the long wires of the spine need
# buffers spaced for timing, not only for slew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Check the scan_en tree
# Follow scan_en through its buffers. The design repair sizes the tree for slew and capacitance, not
# for a count of loads, so a net of the tree with more than 64 loads gets a buffer that takes over the
# eastern half of them, and the check stops if one still drives more.
set block [ord::get_db_block]
set most_loads 64
set splits 0

proc scan_en_tree {block} {
  set tree {}
  set work [list [[$block findBTerm scan_en] getNet]]
  while {[llength $work]} {
    set work [lassign $work net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
    lappend tree $net $loads
  }
  return $tree
}

foreach {net loads} [scan_en_tree $block] {
  if {[llength $loads] <= $most_loads} continue
  set placed [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [[$iterm getInst] getLocation] 0] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  set east [lmap load [lrange $placed [expr {[llength $placed] / 2}] end] { lindex $load 1 }]
  insert_buffer -buffer_cell $::env(TOP_SCAN_EN_SPLIT_CELL) -load_pins [get_pins $east] \
    -buffer_name scan_en_split_$splits -net_name scan_en_split_$splits
  puts "top_place: [$net getName] drove [llength $loads] loads; a buffer takes [llength $east] of them"
  incr splits
}
if {$splits} {
  estimate_parasitics -placement
}

set nets 0
set widest 0
foreach {net loads} [scan_en_tree $block] {
  incr nets
  set widest [expr {max($widest, [llength $loads])}]
}
puts "top_place: scan_en tree of $nets nets, at most $widest loads on one"
if {$widest > $most_loads} {
  utl::error FLW 761 "scan_en has a net with $widest loads; it needs a buffer tree of at most $most_loads loads a net."
}
