rtl/txp_pkg.sv
rtl/common/txp_clock_gate.sv
rtl/tile/txp_tile_pkg.sv
rtl/tile/txp_round_sat.sv
rtl/tile/txp_mac_row.sv
rtl/tile/txp_mac_schedule.sv
rtl/tile/txp_coef_table.sv
rtl/tile/txp_jacobian.sv
rtl/tile/txp_tile_input.sv
rtl/tile/txp_ellipse.sv
rtl/tile/txp_bin_mask.sv
rtl/tile/txp_tile_output.sv
rtl/tile/txp_tile.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/txp_ref_pkg.sv
tb/txp_tile_tb.sv
