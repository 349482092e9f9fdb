# Mulhouse-TXP top, scan shift mode
# Times in ps, capacitances in fF.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# scan_en is held high for the whole mode, so only the scan paths are timed.
set_case_analysis 1 [get_ports scan_en]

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

# Core clock ports
# Chains 0 to 18 shift on the core clock and chain 19 on the ring clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat trk0_valid trk0_data[*] trk1_valid trk1_data[*] scan_en $core_scan_in]]
set core_outputs [get_ports [concat trk0_ready trk1_ready rec0_valid rec0_data[*] rec1_valid rec1_data[*] $core_scan_out]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[19]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[19]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Reset inputs
# rst_n and ring_rst_n are asynchronous and feed only the first stage of their
# reset synchronizers. As in functional mode, each is timed from a zero delay
# on the clock of its synchronizer, bounded to one core period and given no
# hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring bridge crossings
# The bridge is the only logic that joins the two asynchronous clocks, and
# the chains never cross from one clock to the other. Every path between the
# clocks keeps the functional bound of one core period and gets no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
