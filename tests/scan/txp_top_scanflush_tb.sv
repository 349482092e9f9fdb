// Top scan flush

`timescale 1ns/1ps

module txp_top_scanflush_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 64;
  localparam int PROGRESS_EDGES = 1000;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  // shift clocks, both 100 MHz
  always #5 clk = ~clk;

  // Run the ring clock a quarter period behind the core clock. The clocks are
  // asynchronous, so a sound chain shifts at any phase, while a ring register
  // placed behind a core register on one chain takes its new value and drops a bit.
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  txp_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .trk0_valid(1'b0),
    .trk0_data('0),
    .trk0_ready(),
    .trk1_valid(1'b0),
    .trk1_data('0),
    .trk1_ready(),
    .rec0_valid(),
    .rec0_data(),
    .rec1_valid(),
    .rec1_data(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic pattern [CHAIN_COUNT][SHIFT_CYCLES];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  initial begin
    logic [15:0] lfsr;
    int failures;

    // fill each chain's pattern from its own LFSR seed
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
    failures = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scanflush: chain %0d, %0d flip-flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
    end
    $display("scanflush: shifting %0d cycles with scan_en high", SHIFT_CYCLES);

    // drive bit k before edge k, and read the chain end after it
    for (int edge_index = 0; edge_index < SHIFT_CYCLES; edge_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int first;
        logic expected;
        first = edge_index - CHAIN_LENGTH[chain] + 1;
        if (first >= 0) begin
          expected = pattern[chain][first] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scanflush: chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      if ((edge_index + 1) % PROGRESS_EDGES == 0) begin
        $display("scanflush: %0d of %0d cycles shifted", edge_index + 1, SHIFT_CYCLES);
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scanflush: chain %0d: %0d bits compared, %0d wrong", chain, compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scanflush: PASS, %0d chains", CHAIN_COUNT);
    end else begin
      $error("scanflush: FAIL, %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
