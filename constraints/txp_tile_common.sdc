# Tile interface constraints, in ps and fF

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, against the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# track and table inputs
set functional_inputs [get_ports {rst_n in_valid in_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 335 $functional_inputs
set_input_delay {*}$outside -min -20 $functional_inputs

# record and read data outputs
set functional_outputs [get_ports {out_valid out_data[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 325 $functional_outputs
set_output_delay {*}$outside -min -35 $functional_outputs
