// Track port

module txp_track_port
  import txp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  trk_valid,
  input  logic [TRACK_BITS-1:0] trk_data,
  output logic                  trk_ready,

  input  logic                  ready_next,
  output logic                  transfer,
  output logic [TRACK_BITS-1:0] port_data,

  output logic                  accepted_event,
  output logic                  stalled_event
);

  logic port_clk;

  assign transfer = trk_valid & trk_ready;

  // Ready register
  always_ff @(posedge clk) begin
    trk_ready <= rst_n & ready_next;
  end

  // Port register, loaded only on a transfer
  txp_clock_gate u_port_gate (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= trk_data;
  end

  // Counter events
  always_ff @(posedge clk) begin
    accepted_event <= rst_n & transfer;
    stalled_event <= rst_n & trk_valid & ~trk_ready;
  end

endmodule
