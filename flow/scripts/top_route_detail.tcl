# Checks after detailed routing

# Count the markers that the router left in its report
set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "top_route: $markers violations after detailed routing"
if {$markers} {
  utl::error FLW 791 "Detailed routing left $markers violations, listed in 5_route_drc.rpt."
}
