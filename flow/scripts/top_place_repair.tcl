# Setup repair on the placement

source $::env(TOP_SCRIPTS)/top_clock_plan.tcl

# Repair setup before legalization, because the scan feedthroughs between the
# die edges and the far tiles run the length of the spine and need buffers
# spaced for timing, not only for slew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
