// Tile four-state reset test

`timescale 1ps/1ps

`ifndef FOURSTATE_TILE
`define FOURSTATE_TILE txp_tile
`endif

module txp_tile_fourstate_tb;

  import txp_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire out_valid;
  wire [RECORD_BITS-1:0] out_data;
  wire [15:0] cfg_rdata;
  wire [TILE_CHAINS-1:0] scan_out;

  // core clock, 943 ps
  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  `FOURSTATE_TILE dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_data('0),
    .out_valid(out_valid),
    .out_data(out_data),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    int errors;

    errors = 0;
    $display("fourstate: txp_tile from unknown state, reset held for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("fourstate: txp_tile reset released at %0t ps", $time);

    // no track and no table request, so every output stays at zero
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (out_valid !== 1'b0) begin
        if (errors < 8) $display("fourstate: cycle %0d: out_valid is %b with no track sent", cycle, out_valid);
        errors++;
      end
      if (out_data !== '0) begin
        if (errors < 8) $display("fourstate: cycle %0d: out_data is %h with out_valid %b", cycle, out_data, out_valid);
        errors++;
      end
      if (cfg_rdata !== '0) begin
        if (errors < 8) $display("fourstate: cycle %0d: cfg_rdata is %h with no request", cycle, cfg_rdata);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("fourstate: txp_tile PASS, %0d cycles after reset checked", CHECK_CYCLES);
    end else begin
      $error("fourstate: txp_tile FAIL, %0d faults", errors);
    end
    $finish;
  end

endmodule
