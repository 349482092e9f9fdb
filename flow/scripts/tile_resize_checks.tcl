# Checks after repair_design

set block [ord::get_db_block]
set most_loads 64

# Follow scan_en through its buffers and find the net with the most loads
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
puts "scan_en: $nets nets in its tree, at most $widest loads on one"
if {$widest > $most_loads} {
  utl::error FLW 771 "scan_en has a net with $widest loads; it needs a buffer tree of at most $most_loads loads a net."
}

source [file join [file dirname [info script]] slice_count.tcl]
