# Mulhouse-TXP top, functional mode
# Times in ps, capacitances in fF.

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# scan_en is held low, as in operation, and the shift mode times the chains
# at 10 ns. The layout flow sets scan_en_free before it reads this file, so
# that its hold repair sees the shift paths too. scan_en is a constant in
# both sign-off modes, so the flow leaves its own paths untimed.
if {![info exists scan_en_free] || !$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Track streams
set track_inputs [get_ports {trk0_valid trk0_data[*] trk1_valid trk1_data[*]}]
set_input_delay {*}$core -max 424 $track_inputs
set_input_delay {*}$core -min 0 $track_inputs
set_output_delay {*}$core -max 377 [get_ports {trk0_ready trk1_ready}]
set_output_delay {*}$core -min 0 [get_ports {trk0_ready trk1_ready}]

# Record streams
set record_outputs [get_ports {rec0_valid rec0_data[*] rec1_valid rec1_data[*]}]
set_output_delay {*}$core -max 377 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# Scan ports
# Chains 0 to 18 shift on the core clock and chain 19 on the ring clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 424 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 377 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 424 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 377 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]
# The chains carry data only while scan_en is high, which is the shift mode.
# The tiles' timing views cannot see scan_en select their flops' scan inputs,
# so the wires from scan_in to the tiles and from the tiles to scan_out would
# be held to the core period across the whole die. Setup on these ports is
# cut here and timed in the shift mode, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 8000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 8000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Reset inputs
# rst_n and ring_rst_n are asynchronous and feed only the first stage of their
# reset synchronizers. A zero delay on the clock of each synchronizer makes
# the path timed, its wire is bounded to one core period so that a release
# reaches the synchronizer within a cycle, and it gets no hold check because
# no clock launches it.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring bridge crossings
# The bridge is the only logic that joins the two asynchronous clocks. Its
# toggles enter two-stage synchronizers and its held request and response words
# are sampled only after the toggle that follows them has passed the
# synchronizer. Every path between the clocks is bounded to one core period,
# so a held word settles before its toggle can be seen, and gets no hold check
# because the clocks have no phase relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
