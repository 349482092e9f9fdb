// Return chain link

module txp_return_link
  import txp_pkg::*;
(
  input  logic                   chain_in_valid,
  input  logic [RECORD_BITS-1:0] chain_in_data,
  input  logic                   tile_valid,
  input  logic [RECORD_BITS-1:0] tile_data,
  output logic                   chain_out_valid,
  output logic [RECORD_BITS-1:0] chain_out_data
);

  assign chain_out_valid = chain_in_valid | tile_valid;
  assign chain_out_data = chain_in_data | (tile_data & {RECORD_BITS{tile_valid}});

endmodule
