// Jacobian select

module txp_jacobian #(
  parameter int COPIES = 2
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [5:0] bin,
  input  logic [5:0][15:0][15:0] words,
  input  logic [COPIES-1:0] copy_load,
  output logic [COPIES-1:0][14:0][15:0] copies
);

  logic [14:0][15:0] selected;

  // words 0 to 14 of the track's bin
  always_comb begin
    selected = '0;
    for (int b = 0; b < 6; b++) begin
      selected = selected | (words[b][14:0] & {240{bin[b]}});
    end
  end

  // Copy c serves the products of window c of the track; each copy moves on
  // to the next as the following track loads the first.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic copy_clk;
    logic [14:0][15:0] value;

    txp_clock_gate u_gate (
      .clk(clk),
      .enable(copy_load[c]),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    if (c == 0) begin : g_first
      always_ff @(posedge copy_clk) begin
        value <= selected;
      end
    end else begin : g_next
      always_ff @(posedge copy_clk) begin
        value <= g_copy[c-1].value;
      end
    end

    assign copies[c] = value;
  end

endmodule
