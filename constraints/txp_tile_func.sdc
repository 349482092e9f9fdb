# Tile constraints, func mode

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan held off
# Sign-off's func mode holds scan_en at 0. The flow sets scan_en_free before reading this
# file, so that the layout's repair sees the shift paths at this period too.
if {![info exists scan_en_free] || !$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] txp_tile_common.sdc]

# scan ports, on the scan links' early budgets
set_input_delay {*}$outside -max 335 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -40 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 325 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -65 [get_ports {scan_out[*]}]
