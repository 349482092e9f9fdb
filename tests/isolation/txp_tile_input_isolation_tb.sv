// Input isolation test of the tile's input stage

module txp_tile_input_isolation_tb;

  localparam int II = 10;
  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic [335:0] in_data = '0;
  logic window_next = 1'b0;
  logic start = 1'b0;
  logic hold_load = 1'b0;
  logic [5:0][15:0] edges = '0;
  logic track_valid;
  logic [319:0] track_port;
  logic [319:0] track_hold;
  logic [5:0] bin;
  logic beyond;
  logic [15:0] tag;

  int errors = 0;
  int captures = 0;
  int idle_changes = 0;
  logic [335:0] expected = '0;
  logic [335:0] previous_isolated = '0;
  logic previous_slot = 1'b1;

  txp_tile_input dut (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .window_next(window_next),
    .start(start),
    .hold_load(hold_load),
    .edges(edges),
    .track_valid(track_valid),
    .track_port(track_port),
    .track_hold(track_hold),
    .bin(bin),
    .beyond(beyond),
    .tag(tag)
  );

  always #5 clk = ~clk;

  // random bus with a track on most cycles, the slot once a window
  function automatic logic [335:0] random_bus();
    logic [335:0] value;
    for (int word = 0; word < 11; word++) begin
      value[word * 32 +: 32] = $urandom;
    end
    return value;
  endfunction

  initial begin
    $display("isolation: %0d cycles, slot every %0d", CYCLES, II);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // check the bus behind the pins outside the slot
      if (!window_next && dut.port_in !== '0) begin
        errors++;
        if (errors <= 5) begin
          $display("isolation: cycle %0d: bus behind the pins is not held low outside the slot", cycle);
        end
      end
      if (!window_next && !previous_slot && dut.port_in !== previous_isolated) begin
        idle_changes++;
      end
      previous_isolated = dut.port_in;
      previous_slot = window_next;

      // check the port register against the last captured track, once there is one
      if (captures > 0 && dut.port_data !== expected) begin
        errors++;
        if (errors <= 5) begin
          $display("isolation: cycle %0d: port register does not hold the captured track", cycle);
        end
      end

      // drive the next cycle
      in_data = random_bus();
      in_valid = ($urandom % 8) != 0;
      window_next = (cycle % II) == II - 1;
      if (in_valid && window_next) begin
        expected = in_data;
        captures++;
      end
    end

    $display("isolation: %0d captures, %0d changes of the isolated bus outside the slot", captures, idle_changes);
    if (errors == 0 && idle_changes == 0 && captures > 0) begin
      $display("isolation: PASS");
    end else begin
      $error("isolation: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
