`timescale 1ns / 1ps
// Tile port replay

module tile_replay_tb;

  localparam int INPUT_BITS = 368;
  localparam int OUTPUT_BITS = 165;
  localparam int SCAN_OUT_BITS = 4;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic [335:0] in_data;
  logic out_valid;
  logic [143:0] out_data;
  logic cfg_valid;
  logic cfg_write;
  logic [6:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic recorded_scan_in;

  txp_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The top links chain k's output to chain k + 1's input of the same tile, and only
  // chain 0 starts at the top's own scan input.
  assign scan_in = {scan_out[2:0], recorded_scan_in};

  // clock from +period_ns, as the benches make it
  real period_ns = 0.943;
  initial begin
    longint period_ps;
    longint low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0) clk = 1'b0;
    end
  end

  string record_path;
  int file;
  int stop_cycle = 0;
  int cycle = 0;
  bit reset_seen = 1'b0;
  bit judging = 1'b0;
  int compared = 0;
  int mismatches = 0;
  logic [INPUT_BITS-1:0] inputs;
  logic [OUTPUT_BITS-1:0] expected;
  logic [OUTPUT_BITS-1:0] actual;

  // port and bit of a position in the recorded outputs
  function automatic string output_name(input int position);
    if (position == OUTPUT_BITS - 1) return "out_valid";
    if (position >= 20) return $sformatf("out_data[%0d]", position - 20);
    if (position >= 4) return $sformatf("cfg_rdata[%0d]", position - 4);
    return $sformatf("scan_out[%0d]", position);
  endfunction

  // Apply cycle k's recorded inputs at rising edge k, as the top's registers change them,
  // and compare the outputs at falling edge k with the record. The scan outputs are left
  // out, because the chains exist only in the netlist. Judging starts when the tile's
  // first reset ends, because before it the netlist's registers are unknown where the
  // RTL's are not.
  initial begin
    if (!$value$plusargs("record=%s", record_path)) $fatal(1, "replay: no +record=FILE");
    file = $fopen(record_path, "r");
    if (file == 0) $fatal(1, "replay: cannot read %s", record_path);
    void'($value$plusargs("stop_cycle=%d", stop_cycle));
    $display("replay: %s%s", record_path, stop_cycle > 0 ? $sformatf(" to cycle %0d", stop_cycle) : "");

    while ((stop_cycle == 0 || cycle < stop_cycle) && $fscanf(file, "%b %b\n", inputs, expected) == 2) begin
      @(posedge clk);
      {rst_n, in_valid, in_data, cfg_valid, cfg_write, cfg_addr, cfg_wdata, scan_en, recorded_scan_in} <=
        {inputs[INPUT_BITS-1:4], inputs[0]};
      @(negedge clk);
      cycle++;
      if (cycle % 1000 == 0) $display("replay: %0d cycles, %0d mismatches", cycle, mismatches);
      if (rst_n === 1'b0) reset_seen = 1'b1;
      if (reset_seen && rst_n === 1'b1) judging = 1'b1;
      if (!judging) continue;
      actual = {out_valid, out_data, cfg_rdata, scan_out};
      for (int bit_index = SCAN_OUT_BITS; bit_index < OUTPUT_BITS; bit_index++) begin
        if ($isunknown(expected[bit_index])) continue;
        compared++;
        if (actual[bit_index] !== expected[bit_index]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("replay: cycle %0d %0s is %b, the record has %b", cycle, output_name(bit_index),
                     actual[bit_index], expected[bit_index]);
        end
      end
    end
    $fclose(file);

    if (compared == 0) begin
      $display("replay: FAIL, no output judged in %0d cycles of %s", cycle, record_path);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("replay: FAIL, %0d of %0d output bits differ in %0d cycles", mismatches, compared, cycle);
      $fatal(1);
    end
    $display("replay: PASS, %0d cycles, %0d output bits as recorded", cycle, compared);
    $finish;
  end

endmodule
