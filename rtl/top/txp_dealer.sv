// Track dealer

module txp_dealer
  import txp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  stream_enable,
  input  logic                  transfer,
  output logic                  ready_next,

  input  logic [TRACK_BITS-1:0] port_data,
  output logic [TRACK_BITS-1:0] far_data,
  output logic [7:0]            tile_valid,
  output logic [7:0]            tile_rst_n
);

  localparam int TILES = 8;
  localparam int LAST_OFFSET = tile_offset(TILES - 1);
  // II is 14 at most
  localparam int SLOT_BITS = 4;

  logic                   local_rst_n;
  logic                   enable_q;
  logic [LAST_OFFSET:0]   release_stage;
  logic [SLOT_BITS-1:0]   slot;
  logic [SLOT_BITS-1:0]   slot_following;
  logic [2:0]             pointer;
  logic [2:0]             pointer_following;
  logic                   match_same;
  logic                   match_next;
  logic [TILES-1:0]       lead_valid;
  logic [TILES/2-1:0]     far_valid;
  logic                   far_clk;

  // Local copies of reset and enable
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    enable_q <= stream_enable;
  end

  // Release the tile resets one stage a cycle along the row. Stage 4 has no
  // tile, so tiles 4 to 7 come out of reset two cycles after tile 3.
  always_ff @(posedge clk) begin
    release_stage[0] <= rst_n;
    for (int k = 1; k <= LAST_OFFSET; k++) begin
      release_stage[k] <= rst_n & release_stage[k-1];
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : g_tile_reset
    assign tile_rst_n[i] = release_stage[tile_offset(i)];
  end

  // Window slot of the next edge. Tile 0 samples its reset high at the first
  // edge at which this logic runs, so every tile i is at a window start
  // exactly when a track sent to it at slot i arrives.
  assign slot_following = (slot == SLOT_BITS'(II - 1)) ? '0 : slot + 1'b1;
  assign pointer_following = pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slot <= SLOT_BITS'(1);
      pointer <= '0;
    end else begin
      slot <= slot_following;
      if (transfer) begin
        pointer <= pointer_following;
      end
    end
  end

  // Ready for the next edge only at the slot of the tile next in turn
  assign match_same = (slot_following == {1'b0, pointer});
  assign match_next = (slot_following == {1'b0, pointer_following});
  assign ready_next = local_rst_n & enable_q & (transfer ? match_next : match_same);

  // Tile valids, near the port for tiles 0 to 3 and at mid-row for 4 to 7
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lead_valid <= '0;
      far_valid <= '0;
    end else begin
      for (int i = 0; i < TILES; i++) begin
        lead_valid[i] <= transfer & (pointer == 3'(i));
      end
      far_valid <= lead_valid[TILES-1:TILES/2];
    end
  end

  assign tile_valid = {far_valid, lead_valid[TILES/2-1:0]};

  // Mid-row broadcast stage
  txp_clock_gate u_far_gate (
    .clk(clk),
    .enable(|lead_valid[TILES-1:TILES/2]),
    .test_enable(scan_en),
    .gated_clk(far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_data <= port_data;
  end

endmodule
