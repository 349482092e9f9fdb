// Register ring node

module txp_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        bridge_ready,
  output logic        issue,
  output logic        issue_write,
  output logic [15:0] issue_addr,
  output logic [15:0] issue_wdata,
  input  logic        answer,
  input  logic [15:0] answer_data
);

  // Stage k holds the word sampled at the k-th latest edge, and the output
  // register is the twelfth stage.
  localparam int DELAY = 12;
  localparam int LAST = DELAY - 1;
  localparam int HEADER = 6;
  localparam int TAGGED = HEADER + 1;

  localparam int HOP_LSB = 12;
  localparam int WRITE_BIT = 11;
  localparam int DONE_BIT = 10;
  localparam int ERROR_BIT = 9;

  logic [LAST:1]            stage_valid;
  logic [LAST:1][15:0]      stage_data;
  logic [LAST:TAGGED]       pending;
  logic [LAST:TAGGED]       answered;
  logic [1:0]               replace;

  logic                     frame;
  logic [15:0]              header;
  logic [3:0]               hop;
  logic                     forward;
  logic                     act;
  logic                     refuse;
  logic [15:0]              header_next;
  logic                     answered_now;
  logic [15:0]              out_next;

  // Stages 1 and 2 are the input stages. They have no reset, so that a word
  // sampled together with the first high sample of the reset synchronizer
  // reaches stage 3 just as the synchronized reset releases it. A frame that
  // starts at the first ring edge after the reset therefore gets through
  // whole. The ring reset clears the valid bits of stages 3 to 11. Each array
  // is written by one block, since a variable that an always_ff block writes
  // may have no other writer.
  always_ff @(posedge ring_clk) begin
    stage_valid[1] <= ring_in_valid;
    stage_valid[2] <= stage_valid[1];
    if (!ring_rst_n) begin
      stage_valid[LAST:3] <= '0;
    end else begin
      stage_valid[LAST:3] <= stage_valid[LAST-1:2];
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[1] <= ring_in_data;
    for (int k = 2; k <= LAST; k++) begin
      stage_data[k] <= (k == TAGGED) ? header_next : stage_data[k-1];
    end
  end

  // Find a frame: three words between idles, header at stage 6
  assign frame = ~stage_valid[HEADER-3] & stage_valid[HEADER-2] & stage_valid[HEADER-1] &
                 stage_valid[HEADER] & ~stage_valid[HEADER+1];
  assign header = stage_data[HEADER];
  assign hop = header[HOP_LSB+3:HOP_LSB];

  assign forward = frame & (hop != 4'd0);
  assign act = frame & (hop == 4'd0) & ~header[DONE_BIT];
  assign issue = act & bridge_ready;
  assign refuse = act & ~bridge_ready;

  assign issue_write = header[WRITE_BIT];
  assign issue_addr = stage_data[HEADER-1];
  assign issue_wdata = stage_data[HEADER-2];

  // Rewrite the header as it leaves the detection stage
  always_comb begin
    header_next = header;
    if (forward) begin
      header_next[HOP_LSB+3:HOP_LSB] = hop - 4'd1;
    end
    if (refuse) begin
      header_next[DONE_BIT] = 1'b1;
      header_next[ERROR_BIT] = 1'b1;
    end
  end

  // Follow the header of an issued access and note its answer
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= '0;
      answered <= '0;
    end else begin
      pending[TAGGED] <= issue;
      answered[TAGGED] <= 1'b0;
      for (int k = TAGGED + 1; k <= LAST; k++) begin
        pending[k] <= pending[k-1];
        answered[k] <= answered[k-1] | (pending[k-1] & answer);
      end
    end
  end

  assign answered_now = answered[LAST] | answer;

  // Mark the header done, or in error if the core side has not answered,
  // and replace the data word of an answered read two cycles later
  always_comb begin
    out_next = stage_data[LAST];
    if (pending[LAST]) begin
      out_next[DONE_BIT] = 1'b1;
      out_next[ERROR_BIT] = stage_data[LAST][ERROR_BIT] | ~answered_now;
    end
    if (replace[1]) begin
      out_next = answer_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      replace <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      replace <= {replace[0], pending[LAST] & answered_now & ~stage_data[LAST][WRITE_BIT]};
      ring_out_valid <= stage_valid[LAST];
      ring_out_data <= stage_valid[LAST] ? out_next : '0;
    end
  end

endmodule
