`timescale 1ns / 1ps
// Top counter wrap testbench

module txp_top_counter_tb;

  localparam real RING_PERIOD_NS = 20.0;
  localparam int FRAME_PERIOD = 12;
  localparam int REJOIN_LIMIT = 8;
  localparam int STALL_CYCLES = 60;
  localparam int TRACKS = 200;
  localparam int DRAIN_CYCLES = 200;

  localparam logic [15:0] DONE = 16'h0400;
  localparam logic [15:0] ERROR = 16'h0200;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] trk_valid = '0;
  logic [335:0] trk_data [2];
  logic [1:0] trk_ready;
  logic [1:0] rec_valid;
  logic [143:0] rec_data [2];
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [19:0] scan_out;

  txp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk0_valid(trk_valid[0]),
    .trk0_data(trk_data[0]),
    .trk0_ready(trk_ready[0]),
    .trk1_valid(trk_valid[1]),
    .trk1_data(trk_data[1]),
    .trk1_ready(trk_ready[1]),
    .rec0_valid(rec_valid[0]),
    .rec0_data(rec_data[0]),
    .rec1_valid(rec_valid[1]),
    .rec1_data(rec_data[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // core clock from +period_ns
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

  // ring clock, offset from the core clock
  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // run state
  int unsigned seed = 1;
  int errors = 0;
  string phase = "start";

  task automatic fail(input string message);
    errors++;
    $display("ERROR counters %0s: %0s", phase, message);
  endtask

  task automatic finish();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // stop at the tenth error
  initial begin
    wait (errors >= 10);
    finish();
  end

  initial begin
    #100us;
    fail("watchdog expired");
    finish();
  end

  // counter model, [s][c] with c = transferred, sent, stalled, saturated
  logic [31:0] counters [2][4];
  bit counting = 1'b0;

  // core side
  bit offer [2] = '{1'b0, 1'b0};
  bit ready_seen [2] = '{1'b0, 1'b0};
  int offered [2] = '{0, 0};
  int transferred [2] = '{0, 0};
  int records [2] = '{0, 0};

  function automatic logic [335:0] saturating_track();
    logic [335:0] track;
    for (int f = 0; f < 11; f++) track[32 * f +: 32] = $urandom;

    // q/pT at -2^15 clamps w, so the record is flagged saturated
    track[15:0] = 16'h8000;
    return track;
  endfunction

  // Count the events of the clock edge just passed, then drive the next cycle. The core reset is released once, at
  // start-up, so every cycle after it counts.
  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst_n && trk_valid[s] && ready_seen[s]) begin
        counters[s][0]++;
        transferred[s]++;
      end
      if (rst_n && trk_valid[s] && !ready_seen[s]) counters[s][2]++;
      if (rst_n && rec_valid[s] === 1'b1) begin
        counters[s][1]++;
        records[s]++;
        if (rec_data[s][138] || rec_data[s][139]) counters[s][3]++;
      end
      if (counting && rec_valid[s] !== 1'b1 && rec_data[s] !== '0)
        fail($sformatf("rec%0d_data %h while rec%0d_valid is low", s, rec_data[s], s));
    end
    for (int s = 0; s < 2; s++) begin
      ready_seen[s] = trk_ready[s];
      trk_valid[s] = offer[s];
      trk_data[s] = saturating_track();
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ring side
  typedef struct {
    logic [15:0] header;
    logic [15:0] address;
    logic [15:0] data;
    bit check_data;
    logic [15:0] expected;
  } frame_t;

  typedef struct {
    bit valid;
    logic [15:0] data;
  } ring_word_t;

  ring_word_t ring_queue [$];
  frame_t outstanding [$];
  bit ring_watch = 1'b0;
  int position = 0;
  int frames_checked = 0;

  // Check each frame as it leaves the node. Frames go FRAME_PERIOD cycles apart, so the three words of one
  // frame leave back to back and each frame is answered in the order sent.
  task automatic ring_observe();
    frame_t frame;
    if (!ring_watch) return;
    if (!ring_out_valid) begin
      if (ring_out_data !== '0) fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      if (position != 0 && position != 3) fail($sformatf("frame of %0d words left the node", position));
      position = 0;
      return;
    end
    if (outstanding.size() == 0) begin
      fail($sformatf("ring word %h with no frame outstanding", ring_out_data));
      return;
    end
    frame = outstanding[0];
    case (position)
      0: if (ring_out_data !== (frame.header | DONE))
        fail($sformatf("header %h of the access to %h returned as %h", frame.header, frame.address, ring_out_data));
      1: if (ring_out_data !== frame.address)
        fail($sformatf("address word %h returned as %h", frame.address, ring_out_data));
      2: begin
        if (frame.check_data && ring_out_data !== frame.expected)
          fail($sformatf("read of %h returned %h, expected %h", frame.address, ring_out_data, frame.expected));
        void'(outstanding.pop_front());
        frames_checked++;
      end
      default: fail($sformatf("word %h beyond the third of a frame", ring_out_data));
    endcase
    position++;
  endtask

  task automatic ring_drive();
    if (ring_queue.size() > 0) begin
      ring_word_t word = ring_queue.pop_front();
      ring_in_valid = word.valid;
      ring_in_data = word.valid ? word.data : 16'($urandom);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  endtask

  always @(negedge ring_clk) begin
    ring_observe();
    ring_drive();
  end

  function automatic void push_word(input bit valid, input logic [15:0] data);
    ring_word_t word;
    word.valid = valid;
    word.data = data;
    ring_queue.push_back(word);
  endfunction

  // header with hop 0 and random free bits
  function automatic void send(input bit write, input logic [15:0] address, input logic [15:0] data,
                               input bit check_data, input logic [15:0] expected);
    frame_t frame;
    frame.header = (16'($urandom) & 16'h01ff) | (write ? 16'h0800 : 16'h0000);
    frame.address = address;
    frame.data = data;
    frame.check_data = check_data;
    frame.expected = write ? data : expected;
    outstanding.push_back(frame);
    push_word(1'b1, frame.header);
    push_word(1'b1, address);
    push_word(1'b1, data);
    repeat (FRAME_PERIOD - 3) push_word(1'b0, 16'h0);
  endfunction

  function automatic void ring_write(input logic [15:0] address, input logic [15:0] data);
    send(1'b1, address, data, 1'b1, data);
  endfunction

  function automatic void read_expect(input logic [15:0] address, input logic [15:0] expected);
    send(1'b0, address, 16'($urandom), 1'b1, expected);
  endfunction

  task automatic ring_flush();
    int waited = 0;
    while (outstanding.size() > 0) begin
      @(negedge ring_clk);
      if (++waited > 40 * FRAME_PERIOD + ring_queue.size()) begin
        fail($sformatf("%0d frames did not return", outstanding.size()));
        outstanding.delete();
        return;
      end
    end
  endtask

  // Bin 0 takes every track. The other edges are written too, because a four-state simulator carries unknown
  // edges into the bin choice.
  task automatic load_tables();
    for (int a = 0; a < 15; a++) ring_write(16'h1800 + 16'(a), 16'($urandom));
    for (int b = 0; b < 6; b++) ring_write(16'h1800 + 16'(16 * b + 15), 16'hffff);
    ring_flush();
  endtask

  task automatic progress(input string message);
    $display("counters %0s: %0s, %0d frames checked", phase, message, frames_checked);
  endtask

  logic [1:0][3:0][31:0] preload_values;

  // Preload every counter through the RTL hierarchy, with no event in flight, and start the model there. The ports
  // offer no way to take a counter near 2^27 within a short run, so this bench runs on the RTL alone.
  task automatic preload(input logic [31:0] boundary);
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 4; c++) begin
        preload_values[s][c] = boundary - 32'(8 + 4 * (4 * s + c));
        counters[s][c] = preload_values[s][c];
      end
    @(negedge clk);
    force dut.u_regs.counter = preload_values;
    @(posedge clk);
    #0.1;
    release dut.u_regs.counter;
    $display("counters %0s: preloaded to %h less 8 to 36", phase, boundary);
  endtask

  // Stalls with both streams disabled, then saturated records at full rate, then a drain
  task automatic traffic();
    int start_transferred [2];
    int start_records [2];
    for (int s = 0; s < 2; s++) begin
      start_transferred[s] = transferred[s];
      start_records[s] = records[s];
      offer[s] = 1'b1;
    end
    core_cycles(STALL_CYCLES);
    ring_write(16'h0000, 16'h0003);
    ring_flush();
    while (transferred[0] - start_transferred[0] < TRACKS || transferred[1] - start_transferred[1] < TRACKS) begin
      @(negedge clk);
      for (int s = 0; s < 2; s++)
        if (transferred[s] - start_transferred[s] >= TRACKS) offer[s] = 1'b0;
    end
    offer = '{1'b0, 1'b0};
    core_cycles(DRAIN_CYCLES);
    ring_write(16'h0000, 16'h0000);
    ring_flush();
    core_cycles(8);
    for (int s = 0; s < 2; s++) begin
      if (records[s] - start_records[s] != transferred[s] - start_transferred[s])
        fail($sformatf("stream %0d sent %0d records for %0d tracks", s, records[s] - start_records[s],
                       transferred[s] - start_transferred[s]));
    end
  endtask

  // All low halves first, each latching its high half, then all high halves
  task automatic check_counters();
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 4; c++) read_expect(16'h0010 + 16'(8 * s + 2 * c), counters[s][c][15:0]);
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 4; c++) read_expect(16'h0011 + 16'(8 * s + 2 * c), counters[s][c][31:16]);
    ring_flush();
  endtask

  // Take every counter across a boundary, and require each to have crossed it
  task automatic pass_boundary(input string name, input logic [31:0] boundary);
    phase = name;
    preload(boundary);
    traffic();
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 4; c++)
        if (counters[s][c] - (boundary - 32'd64) < 32'd64)
          fail($sformatf("bench: counter %0d of stream %0d at %h did not pass %h", c, s, counters[s][c], boundary));
    check_counters();
    progress($sformatf("counters at %h %h %h %h and %h %h %h %h", counters[0][0], counters[0][1], counters[0][2],
                       counters[0][3], counters[1][0], counters[1][1], counters[1][2], counters[1][3]));
  endtask

  initial begin
    trk_data[0] = '0;
    trk_data[1] = '0;
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 4; c++) counters[s][c] = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("counters: seed %0d, clock %0.3f ns, ring clock %0.1f ns", seed, period_ns, RING_PERIOD_NS);

    // core and ring resets together, then the bridge joins
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (REJOIN_LIMIT + 2) @(negedge ring_clk);
    ring_watch = 1'b1;
    counting = 1'b1;

    phase = "start";
    load_tables();
    check_counters();
    progress("tables loaded, counters at zero");

    pass_boundary("bit 27", 32'h0800_0000);
    pass_boundary("wrap", 32'h0000_0000);
    finish();
  end

endmodule
