# Setup repair on the placement

source $::env(TOP_SCRIPTS)/top_clock_plan.tcl

# Repair setup before legalization, because the long wires of the spine need
# buffers spaced for timing, not only for slew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Check the scan_en tree
# Follow scan_en through its buffers and stop if one net of the tree drives
# more than 64 loads.
set block [ord::get_db_block]
set most_loads 64
set widest 0
set nets 0
set work [list [[$block findBTerm scan_en] getNet]]
while {[llength $work]} {
  set work [lassign $work net]
  incr nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "top_place: scan_en tree of $nets nets, at most $widest loads on one"
if {$widest > $most_loads} {
  utl::error FLW 761 "scan_en has a net with $widest loads; it needs a buffer tree of at most $most_loads loads a net."
}
