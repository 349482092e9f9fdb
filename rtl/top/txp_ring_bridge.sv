// Ring to core bridge

module txp_ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        issue,
  input  logic        issue_write,
  input  logic [15:0] issue_addr,
  input  logic [15:0] issue_wdata,
  output logic        bridge_ready,
  output logic        answer,
  output logic [15:0] answer_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata
);

  // ring side
  logic        ring_reset_flag;
  logic        ring_reset_need;
  logic        core_reset_ack;
  logic        core_reset_flag_ring;
  logic        ring_reset_ack_ring;
  logic        ring_joined;
  logic        request_toggle;
  logic        answer_seen;
  logic        answer_toggle_ring;
  logic        answer_toggle_late;
  logic        request_write;
  logic [15:0] request_addr;
  logic [15:0] request_wdata;

  // core side
  logic        core_reset_flag;
  logic        core_reset_need;
  logic        ring_reset_ack;
  logic        ring_reset_flag_core;
  logic        core_reset_ack_core;
  logic        core_joined;
  logic        request_seen;
  logic        answer_toggle;
  logic        request_toggle_core;
  logic        request_toggle_late;
  logic        accept;
  logic [15:0] response_data;

  // Synchronizers into the ring domain
  txp_sync #(.WIDTH(3)) u_ring_sync (
    .clk(ring_clk),
    .data_in({core_reset_flag, ring_reset_ack, answer_toggle}),
    .data_out({core_reset_flag_ring, ring_reset_ack_ring, answer_toggle_ring})
  );

  // Synchronizers into the core domain
  txp_sync #(.WIDTH(3)) u_core_sync (
    .clk(clk),
    .data_in({ring_reset_flag, core_reset_ack, request_toggle}),
    .data_out({ring_reset_flag_core, core_reset_ack_core, request_toggle_core})
  );

  // Carry the ring reset to the core side. The flag is raised only while
  // the acknowledge is low and lowered only while it is high, so a reset in
  // the last phase of an earlier handshake waits for that phase to end.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_need <= 1'b1;
      ring_reset_flag <= ring_reset_flag | ~ring_reset_ack_ring;
    end else begin
      ring_reset_need <= ring_reset_need & ~(ring_reset_flag & ring_reset_ack_ring);
      ring_reset_flag <= ring_reset_need & ~ring_reset_ack_ring;
    end
  end

  // Acknowledge the core reset
  always_ff @(posedge ring_clk) begin
    core_reset_ack <= ring_rst_n & core_reset_flag_ring;
  end

  assign ring_joined = ring_rst_n & ~ring_reset_need & ~core_reset_flag_ring;

  // Request toggle. The answer toggle passes one register more than the
  // core reset flag, so a toggle cleared by a core reset is never taken for
  // an answer.
  always_ff @(posedge ring_clk) begin
    answer_toggle_late <= answer_toggle_ring;
  end

  // The bridge is free again in the cycle of the answer. The next request
  // then takes at least four ring edges to be answered, so the answer data
  // stays in place until the read data word has left the node.
  assign answer = ring_joined & (request_toggle != answer_seen) & (answer_toggle_late == request_toggle);
  assign bridge_ready = (ring_joined & (request_toggle == answer_seen)) | answer;

  always_ff @(posedge ring_clk) begin
    if (!ring_joined) begin
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
    end else begin
      if (issue) begin
        request_toggle <= ~request_toggle;
      end
      if (answer) begin
        answer_seen <= request_toggle;
      end
    end
  end

  // Held request, stable while the request is pending
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      request_write <= issue_write;
      request_addr <= issue_addr;
      request_wdata <= issue_wdata;
    end
  end

  // Answer data, sampled once the answer toggle is synchronized
  always_ff @(posedge ring_clk) begin
    if (answer) begin
      answer_data <= response_data;
    end
  end

  // Carry the core reset to the ring side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_need <= 1'b1;
      core_reset_flag <= core_reset_flag | ~core_reset_ack_core;
    end else begin
      core_reset_need <= core_reset_need & ~(core_reset_flag & core_reset_ack_core);
      core_reset_flag <= core_reset_need & ~core_reset_ack_core;
    end
  end

  // Acknowledge the ring reset
  always_ff @(posedge clk) begin
    ring_reset_ack <= rst_n & ring_reset_flag_core;
  end

  assign core_joined = rst_n & ~core_reset_need & ~ring_reset_flag_core;

  // Accept a request. The request toggle passes one register more than the
  // ring reset flag, for the same reason as the answer toggle.
  always_ff @(posedge clk) begin
    request_toggle_late <= request_toggle_core;
  end

  assign accept = core_joined & (request_toggle_late != request_seen);

  always_ff @(posedge clk) begin
    if (!core_joined) begin
      request_seen <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      if (accept) begin
        request_seen <= request_toggle_late;
      end
      if (access_done) begin
        answer_toggle <= request_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
    end
  end

  // Sample the held request once the request toggle is synchronized
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Held response, stable until the next request
  always_ff @(posedge clk) begin
    if (core_joined & access_done) begin
      response_data <= access_rdata;
    end
  end

endmodule
