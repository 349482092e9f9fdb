// Tile ports with an unreset valid register

module unreset_valid_tile
  import txp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [TRACK_BITS-1:0]   in_data,
  output logic                    out_valid,
  output logic [RECORD_BITS-1:0]  out_data,
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [6:0]              cfg_addr,
  input  logic [15:0]             cfg_wdata,
  output logic [15:0]             cfg_rdata,
  input  logic                    scan_en,
  input  logic [TILE_CHAINS-1:0]  scan_in,
  output logic [TILE_CHAINS-1:0]  scan_out
);

  // return register loading on either valid, with its reset left out
  always_ff @(posedge clk) begin
    if (in_valid || out_valid) begin
      out_valid <= in_valid;
      out_data <= in_valid ? in_data[RECORD_BITS-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= (cfg_valid && !cfg_write) ? cfg_wdata : '0;
    end
  end

  assign scan_out = '0;

endmodule
