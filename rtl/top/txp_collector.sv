// Record collector

module txp_collector
  import txp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [7:0]                  tile_valid,
  input  logic [7:0][RECORD_BITS-1:0] tile_data,

  output logic                        rec_valid,
  output logic [RECORD_BITS-1:0]      rec_data,

  output logic                        sent_event,
  output logic                        saturated_event
);

  localparam int STATUS_LSB = RECORD_BITS - 6;

  logic                   local_rst_n;
  logic                   clear_n;
  logic                   near_valid;
  logic [RECORD_BITS-1:0] near_data;
  logic                   mid_valid;
  logic [RECORD_BITS-1:0] mid_data;
  logic                   east_valid;
  logic [RECORD_BITS-1:0] east_data;

  // Clear the return path from the first edge that sees the synchronized
  // reset until one edge after it ends. The tiles take their reset one edge
  // later than this logic, and the extra edge drops the records that they
  // drive in between.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign clear_n = rst_n & local_rst_n;

  // Join tiles 0 to 3, one link beside each tile
  logic [4:0]                  near_chain_valid;
  logic [4:0][RECORD_BITS-1:0] near_chain_data;

  assign near_chain_valid[0] = 1'b0;
  assign near_chain_data[0] = '0;

  for (genvar i = 0; i < 4; i++) begin : g_near
    txp_return_link u_link (
      .chain_in_valid(near_chain_valid[i]),
      .chain_in_data(near_chain_data[i]),
      .tile_valid(tile_valid[i]),
      .tile_data(tile_data[i]),
      .chain_out_valid(near_chain_valid[i+1]),
      .chain_out_data(near_chain_data[i+1])
    );
  end

  assign near_valid = near_chain_valid[4];
  assign near_data = near_chain_data[4];

  // Mid-row register. Its data also loads on its own valid, so that it takes
  // zeros in the cycle after each record instead of holding it.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      mid_valid <= 1'b0;
      mid_data <= '0;
    end else begin
      mid_valid <= near_valid;
      if (near_valid | mid_valid) begin
        mid_data <= near_data;
      end
    end
  end

  // Join the mid-row register and tiles 4 to 7
  logic [4:0]                  east_chain_valid;
  logic [4:0][RECORD_BITS-1:0] east_chain_data;

  assign east_chain_valid[0] = mid_valid;
  assign east_chain_data[0] = mid_data;

  for (genvar i = 0; i < 4; i++) begin : g_east
    txp_return_link u_link (
      .chain_in_valid(east_chain_valid[i]),
      .chain_in_data(east_chain_data[i]),
      .tile_valid(tile_valid[i+4]),
      .tile_data(tile_data[i+4]),
      .chain_out_valid(east_chain_valid[i+1]),
      .chain_out_data(east_chain_data[i+1])
    );
  end

  assign east_valid = east_chain_valid[4];
  assign east_data = east_chain_data[4];

  // Output register
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_valid <= east_valid;
      if (east_valid | rec_valid) begin
        rec_data <= east_data;
      end
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    sent_event <= clear_n & rec_valid;
    saturated_event <= clear_n & rec_valid & (rec_data[STATUS_LSB] | rec_data[STATUS_LSB+1]);
  end

  // Check that records never meet on the chain. The checks are off until
  // the reset has reached this unit, also from an unknown start.
  near_single: assert property (@(posedge clk) disable iff (clear_n !== 1'b1)
    (tile_valid[3:0] & (tile_valid[3:0] - 4'd1)) == 4'd0);

  east_single: assert property (@(posedge clk) disable iff (clear_n !== 1'b1)
    ({mid_valid, tile_valid[7:4]} & ({mid_valid, tile_valid[7:4]} - 5'd1)) == 5'd0);

endmodule
