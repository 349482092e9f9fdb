// Ellipse half-width

module txp_ellipse (
  input  logic clk,
  input  logic scan_en,
  input  logic normalize_enable,
  input  logic lookup_enable,
  input  logic [17:0] variance,
  output logic [10:0] half_width
);

  localparam logic [63:0][14:0] THREE_ROOT = txp_tile_pkg::root_table();

  logic positive;
  logic [3:0] half_shift;
  logic [5:0] index;
  logic next_positive;
  logic [3:0] next_half_shift;
  logic [5:0] next_index;
  logic [32:11] widened;
  logic [14:0] scaled;
  logic normalize_clk;
  logic lookup_clk;

  // smallest even k that lifts the variance to 2^15 or more
  always_comb begin
    next_positive = !variance[17] && variance[16:0] != '0;
    next_half_shift = '0;
    next_index = '0;
    for (int k = 8; k >= 0; k--) begin
      widened = 22'(({16'd0, variance[16:0]} << (2 * k)) >> 11);
      if (widened[32:15] != '0) begin
        next_half_shift = 4'(k);
        next_index = widened[16:11];
      end
    end
  end

  txp_clock_gate u_normalize_gate (
    .clk(clk),
    .enable(normalize_enable),
    .test_enable(scan_en),
    .gated_clk(normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    positive <= next_positive;
    half_shift <= next_half_shift;
    index <= next_index;
  end

  // 3 T(i) scaled back by 2^(4 + k/2)
  assign scaled = THREE_ROOT[index];

  txp_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_enable),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    half_width <= positive ? 11'(scaled >> (4 + half_shift)) : 11'd0;
  end

endmodule
