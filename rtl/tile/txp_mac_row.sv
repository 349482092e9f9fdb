// MAC row

module txp_mac_row #(
  parameter int A_SOURCES = 28,
  parameter int B_SOURCES = 53,
  parameter int PRELOADS = 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [A_SOURCES-1:0][17:0] source_a,
  input  logic [B_SOURCES-1:0][17:0] source_b,
  input  logic [PRELOADS-1:0][39:0] preload,
  input  logic [A_SOURCES-1:0] select_a,
  input  logic [B_SOURCES-1:0] select_b,
  input  logic [PRELOADS-1:0] select_preload,
  input  logic operand_enable,
  input  logic product_enable,
  input  logic accumulate_enable,
  output logic [39:0] sum
);

  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [35:0] product;
  logic signed [39:0] accumulator;

  logic [17:0] next_a;
  logic [17:0] next_b;
  logic [39:0] base;
  logic operand_clk;
  logic product_clk;
  logic accumulator_clk;

  // operand select
  always_comb begin
    next_a = '0;
    for (int q = 0; q < A_SOURCES; q++) begin
      next_a = next_a | (source_a[q] & {18{select_a[q]}});
    end
  end

  always_comb begin
    next_b = '0;
    for (int q = 0; q < B_SOURCES; q++) begin
      next_b = next_b | (source_b[q] & {18{select_b[q]}});
    end
  end

  // start value of a dot product, or the running sum
  always_comb begin
    base = '0;
    for (int q = 0; q < PRELOADS; q++) begin
      base = base | (preload[q] & {40{select_preload[q]}});
    end
    if (select_preload == '0) begin
      base = accumulator;
    end
  end

  // clock gates
  txp_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  txp_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  txp_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulate_enable),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  // operand, product and accumulator registers
  always_ff @(posedge operand_clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
  end

  always_ff @(posedge product_clk) begin
    product <= operand_a * operand_b;
  end

  always_ff @(posedge accumulator_clk) begin
    accumulator <= base + {{4{product[35]}}, product};
  end

  assign sum = accumulator;

endmodule
