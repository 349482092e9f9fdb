// Mulhouse-TXP top

module txp_top
  import txp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   trk0_valid,
  input  logic [TRACK_BITS-1:0]  trk0_data,
  output logic                   trk0_ready,
  input  logic                   trk1_valid,
  input  logic [TRACK_BITS-1:0]  trk1_data,
  output logic                   trk1_ready,

  output logic                   rec0_valid,
  output logic [RECORD_BITS-1:0] rec0_data,
  output logic                   rec1_valid,
  output logic [RECORD_BITS-1:0] rec1_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  // Chains 16 to 19 hold the top's own registers, which are stitched
  // after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]  scan_out
);

  localparam int STREAMS = 2;
  localparam int ROW_TILES = 8;
  localparam int TILE_COUNT = STREAMS * ROW_TILES;

  logic                                            core_rst_n;
  logic                                            ring_sync_rst_n;

  logic [STREAMS-1:0]                              trk_valid;
  logic [STREAMS-1:0][TRACK_BITS-1:0]              trk_data;
  logic [STREAMS-1:0]                              trk_ready;
  logic [STREAMS-1:0]                              rec_valid;
  logic [STREAMS-1:0][RECORD_BITS-1:0]             rec_data;

  logic [STREAMS-1:0]                              ready_next;
  logic [STREAMS-1:0]                              transfer;
  logic [STREAMS-1:0][TRACK_BITS-1:0]              port_data;
  logic [STREAMS-1:0][TRACK_BITS-1:0]              far_data;
  logic [STREAMS-1:0][ROW_TILES-1:0]               tile_in_valid;
  logic [STREAMS-1:0][ROW_TILES-1:0]               tile_rst_n;
  logic [STREAMS-1:0][ROW_TILES-1:0]               tile_out_valid;
  logic [STREAMS-1:0][ROW_TILES-1:0][RECORD_BITS-1:0] tile_out_data;

  logic [STREAMS-1:0]                              stream_enable;
  logic [STREAMS-1:0]                              accepted_event;
  logic [STREAMS-1:0]                              stalled_event;
  logic [STREAMS-1:0]                              sent_event;
  logic [STREAMS-1:0]                              saturated_event;

  logic [TILE_COUNT-1:0]                           cfg_valid;
  logic                                            cfg_write;
  logic [6:0]                                      cfg_addr;
  logic [15:0]                                     cfg_wdata;
  logic [TILE_COUNT-1:0][15:0]                     cfg_rdata;
  logic [TILE_COUNT-1:0][TILE_CHAINS-1:0]          tile_scan_out;

  logic                                            bridge_ready;
  logic                                            issue;
  logic                                            issue_write;
  logic [15:0]                                     issue_addr;
  logic [15:0]                                     issue_wdata;
  logic                                            answer;
  logic [15:0]                                     answer_data;
  logic                                            access_valid;
  logic                                            access_write;
  logic [15:0]                                     access_addr;
  logic [15:0]                                     access_wdata;
  logic                                            access_done;
  logic [15:0]                                     access_rdata;

  // Reset synchronizers
  txp_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(core_rst_n)
  );

  txp_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst_n(ring_sync_rst_n)
  );

  // Stream ports
  assign trk_valid = {trk1_valid, trk0_valid};
  assign trk_data = {trk1_data, trk0_data};
  assign trk0_ready = trk_ready[0];
  assign trk1_ready = trk_ready[1];
  assign rec0_valid = rec_valid[0];
  assign rec0_data = rec_data[0];
  assign rec1_valid = rec_valid[1];
  assign rec1_data = rec_data[1];

  // Rows: stream 0 feeds tiles 0 to 7 and stream 1 tiles 8 to 15
  for (genvar s = 0; s < STREAMS; s++) begin : g_row
    txp_track_port u_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .trk_valid(trk_valid[s]),
      .trk_data(trk_data[s]),
      .trk_ready(trk_ready[s]),
      .ready_next(ready_next[s]),
      .transfer(transfer[s]),
      .port_data(port_data[s]),
      .accepted_event(accepted_event[s]),
      .stalled_event(stalled_event[s])
    );

    txp_dealer u_dealer (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .stream_enable(stream_enable[s]),
      .transfer(transfer[s]),
      .ready_next(ready_next[s]),
      .port_data(port_data[s]),
      .far_data(far_data[s]),
      .tile_valid(tile_in_valid[s]),
      .tile_rst_n(tile_rst_n[s])
    );

    txp_collector u_collector (
      .clk(clk),
      .rst_n(core_rst_n),
      .tile_valid(tile_out_valid[s]),
      .tile_data(tile_out_data[s]),
      .rec_valid(rec_valid[s]),
      .rec_data(rec_data[s]),
      .sent_event(sent_event[s]),
      .saturated_event(saturated_event[s])
    );

    for (genvar i = 0; i < ROW_TILES; i++) begin : g_tile
      localparam int C = s * ROW_TILES + i;

      txp_tile u_tile (
        .clk(clk),
        .rst_n(tile_rst_n[s][i]),
        .in_valid(tile_in_valid[s][i]),
        .in_data((i < ROW_TILES / 2) ? port_data[s] : far_data[s]),
        .out_valid(tile_out_valid[s][i]),
        .out_data(tile_out_data[s][i]),
        .cfg_valid(cfg_valid[C]),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata[C]),
        .scan_en(scan_en),
        .scan_in({tile_scan_out[C][TILE_CHAINS-2:0], scan_in[C]}),
        .scan_out(tile_scan_out[C])
      );

      assign scan_out[C] = tile_scan_out[C][TILE_CHAINS-1];
    end
  end

  // Chains of the top's own registers
  assign scan_out[TOP_CHAINS-1:TILE_COUNT] = '0;

  // Register ring
  txp_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bridge_ready(bridge_ready),
    .issue(issue),
    .issue_write(issue_write),
    .issue_addr(issue_addr),
    .issue_wdata(issue_wdata),
    .answer(answer),
    .answer_data(answer_data)
  );

  txp_ring_bridge u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .issue(issue),
    .issue_write(issue_write),
    .issue_addr(issue_addr),
    .issue_wdata(issue_wdata),
    .bridge_ready(bridge_ready),
    .answer(answer),
    .answer_data(answer_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // Control, status and table access
  txp_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .stream_enable(stream_enable),
    .accepted_event(accepted_event),
    .sent_event(sent_event),
    .stalled_event(stalled_event),
    .saturated_event(saturated_event),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

endmodule
