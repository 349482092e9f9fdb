// Top four-state reset test

`timescale 1ps/1ps

module txp_top_fourstate_tb;

  import txp_pkg::*;

  localparam int RESET_RING_CYCLES = 6;
  localparam int CHECK_CYCLES = 200;
  localparam int RING_CHECK_CYCLES = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire trk0_ready;
  wire trk1_ready;
  wire rec0_valid;
  wire [RECORD_BITS-1:0] rec0_data;
  wire rec1_valid;
  wire [RECORD_BITS-1:0] rec1_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [TOP_CHAINS-1:0] scan_out;

  // core clock, 943 ps
  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // ring clock, 20 ns, started off the core clock's edges
  always begin
    #10300 ring_clk = 1'b1;
    #9700 ring_clk = 1'b0;
  end

  txp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk0_valid(1'b0),
    .trk0_data('0),
    .trk0_ready(trk0_ready),
    .trk1_valid(1'b0),
    .trk1_data('0),
    .trk1_ready(trk1_ready),
    .rec0_valid(rec0_valid),
    .rec0_data(rec0_data),
    .rec1_valid(rec1_valid),
    .rec1_data(rec1_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic report(input string message);
    if (errors < 12) $display("fourstate: %0t ps: %s", $time, message);
    errors++;
  endtask

  // hold both resets for some ring cycles, then release each between its own clock's edges
  initial begin
    $display("fourstate: txp_top from unknown state, both resets held for %0d ring cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("fourstate: ring_rst_n released at %0t ps", $time);
    @(negedge clk);
    rst_n = 1'b1;
    $display("fourstate: rst_n released at %0t ps", $time);
  end

  // no track and no ring word, so every output stays at zero
  initial begin
    fork
      begin
        wait (rst_n && ring_rst_n);
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
          @(negedge clk);
          if (trk0_ready !== 1'b0) report($sformatf("trk0_ready is %b with stream 0 disabled", trk0_ready));
          if (trk1_ready !== 1'b0) report($sformatf("trk1_ready is %b with stream 1 disabled", trk1_ready));
          if (rec0_valid !== 1'b0) report($sformatf("rec0_valid is %b with no track sent", rec0_valid));
          if (rec1_valid !== 1'b0) report($sformatf("rec1_valid is %b with no track sent", rec1_valid));
          if (rec0_data !== '0) report($sformatf("rec0_data is %h with rec0_valid %b", rec0_data, rec0_valid));
          if (rec1_data !== '0) report($sformatf("rec1_data is %h with rec1_valid %b", rec1_data, rec1_valid));
        end
      end
      begin
        wait (rst_n && ring_rst_n);
        for (int cycle = 0; cycle < RING_CHECK_CYCLES; cycle++) begin
          @(negedge ring_clk);
          if (ring_out_valid !== 1'b0) report($sformatf("ring_out_valid is %b with no ring word sent", ring_out_valid));
          if (ring_out_data !== '0) report($sformatf("ring_out_data is %h with ring_out_valid %b", ring_out_data, ring_out_valid));
        end
      end
    join

    if (errors == 0) begin
      $display("fourstate: txp_top PASS, %0d core and %0d ring cycles after reset checked",
               CHECK_CYCLES, RING_CHECK_CYCLES);
    end else begin
      $error("fourstate: txp_top FAIL, %0d faults", errors);
    end
    $finish;
  end

endmodule
