// Tile input stage

module txp_tile_input (
  input  logic clk,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [335:0] in_data,
  input  logic window_next,
  input  logic start,
  input  logic hold_load,
  input  logic [5:0][15:0] edges,
  output logic track_valid,
  output logic [319:0] track_port,
  output logic [319:0] track_hold,
  output logic [5:0] bin,
  output logic beyond,
  output logic [15:0] tag
);

  logic capture;
  logic [335:0] port_in;
  logic [335:0] port_data;
  logic port_clk;
  logic hold_clk;
  logic side_clk;
  logic [16:0] magnitude;
  logic [5:0] fits;
  logic [5:0] first_fit;

  // port registers
  always_ff @(posedge clk) begin
    track_valid <= in_valid;
  end

  // Capture only where a window may start, so that a stray in_valid cannot
  // overwrite the track of the window in progress.
  assign capture = in_valid && window_next;

  txp_clock_gate u_port_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  // Hold the bus still behind the pins outside the capture slot. The stream's
  // bus changes with every track that passes the tile, and only the captured
  // one needs to reach the port registers. The slot alone opens the gates, so
  // that in_valid, a port, reaches no more than the clock gate.
  assign port_in = in_data & {336{window_next}};

  always_ff @(posedge port_clk) begin
    port_data <= port_in;
  end

  assign track_port = port_data[319:0];

  // hold copy for the products of the next window
  txp_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    track_hold <= port_data[319:0];
  end

  // |eta| bin: first bin whose edge is not below |cot theta|
  assign magnitude = port_data[47] ? 17'd0 - {1'b1, port_data[47:32]} : {1'b0, port_data[47:32]};

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      fits[b] = magnitude <= {1'b0, edges[b]};
    end
  end

  assign first_fit = fits & ~(fits - 6'd1);

  txp_clock_gate u_side_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(side_clk)
  );

  // bin 5 when no edge qualifies
  always_ff @(posedge side_clk) begin
    bin <= fits == '0 ? 6'b100000 : first_fit;
    beyond <= fits == '0;
    tag <= port_data[335:320];
  end

endmodule
