// Reset synchronizer

module txp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic first_stage;

  // Use plain flip-flops on both stages, because no ASAP7 scan flip-flop
  // has an asynchronous reset. Assertion therefore needs a running clock.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    rst_n <= first_stage;
  end

endmodule
