// Coefficient table

module txp_coef_table (
  input  logic clk,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [6:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic [5:0][15:0][15:0] words
);

  logic request_valid;
  logic request_write;
  logic [6:0] request_address;
  logic [15:0] request_data;
  logic [15:0] read_data;

  // port registers
  always_ff @(posedge clk) begin
    request_valid <= cfg_valid;
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // one clock gate per word, opened by a write to it
  for (genvar b = 0; b < 6; b++) begin : g_bin
    for (genvar w = 0; w < 16; w++) begin : g_word
      logic word_clk;
      logic [15:0] value;

      txp_clock_gate u_gate (
        .clk(clk),
        .enable(request_valid && request_write && request_address == 7'(16 * b + w)),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= request_data;
      end

      assign words[b][w] = value;
    end
  end

  // Bins 6 and 7 hold nothing and read zero.
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 6; b++) begin
      if (request_valid && !request_write && request_address[6:4] == 3'(b)) begin
        read_data = words[b][request_address[3:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data;
  end

endmodule
