// Tile output stage

module txp_tile_output
  import txp_tile_pkg::*;
#(
  parameter int MULTIPLIERS = txp_pkg::MULTIPLIERS,
  localparam plan_t PLAN = make_plan(MULTIPLIERS),
  localparam int II = initiation_interval(MULTIPLIERS),
  localparam int LINE = int'(PLAN.finish) + OUTPUT_DELAY - 1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic [LINE-1:0] track_line,
  input  logic [15:0] tag,
  input  logic beyond,
  input  logic [1:0][17:0] position,
  input  logic [1:0] position_flag,
  input  logic [2:0][17:0] variance,
  input  logic [2:0] variance_flag,
  input  logic [17:0] face_phi,
  input  logic phi_wrapped,
  input  logic [31:0] mask,
  input  logic empty,
  output logic [1:0][17:0] record_position,
  output logic out_valid,
  output logic [143:0] out_data
);

  localparam int FINISH = int'(PLAN.finish);
  localparam int SIDE_LOAD = 1;
  localparam int SIDE_COPIES = (FINISH - SIDE_LOAD) / II + 1;

  logic [15:0] record_tag;
  logic record_beyond;
  logic record_position_flag;
  logic [2:0][17:0] record_variance;
  logic record_variance_flag;
  logic [16:0] side_last;
  logic [1:0][18:0] position_last;
  logic record_clk;
  logic out_enable;
  logic out_clk;
  logic [5:0] status;

  // Tag and position wait in copies that move on once a window, until the
  // S results are in.
  for (genvar c = 0; c < SIDE_COPIES; c++) begin : g_side
    logic [16:0] side;

    if (c == 0) begin : g_first
      assign side = {beyond, tag};
    end else begin : g_next
      logic side_clk;

      txp_clock_gate u_gate (
        .clk(clk),
        .enable(track_line[SIDE_LOAD - 1 + c * II]),
        .test_enable(scan_en),
        .gated_clk(side_clk)
      );

      always_ff @(posedge side_clk) begin
        side <= g_side[c-1].side;
      end
    end

    if (c == SIDE_COPIES - 1) begin : g_last
      assign side_last = side;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_position
    localparam int LOAD = int'(PLAN.result_line[JOB_P0 + a]) + 1;
    localparam int COPIES = (FINISH - LOAD) / II + 1;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      logic [18:0] held;

      if (c == 0) begin : g_first
        assign held = {position_flag[a], position[a]};
      end else begin : g_next
        logic held_clk;

        txp_clock_gate u_gate (
          .clk(clk),
          .enable(track_line[LOAD - 1 + c * II]),
          .test_enable(scan_en),
          .gated_clk(held_clk)
        );

        always_ff @(posedge held_clk) begin
          held <= g_copy[c-1].held;
        end
      end

      if (c == COPIES - 1) begin : g_last
        assign position_last[a] = held;
      end
    end
  end

  // record fields, captured with the later S result
  txp_clock_gate u_record_gate (
    .clk(clk),
    .enable(track_line[FINISH]),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_tag <= side_last[15:0];
    record_beyond <= side_last[16];
    record_position[0] <= position_last[0][17:0];
    record_position[1] <= position_last[1][17:0];
    record_position_flag <= position_last[0][18] || position_last[1][18];
    record_variance <= variance;
    record_variance_flag <= variance_flag != '0;
  end

  assign status[0] = record_position_flag;
  assign status[1] = record_variance_flag;
  assign status[2] = record_variance[0][17] || record_variance[2][17];
  assign status[3] = phi_wrapped;
  assign status[4] = record_beyond;
  assign status[5] = empty;

  // output register, zero while no record leaves
  always_ff @(posedge clk) begin
    if (!reset_n || !track_line[FINISH + 3]) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b1;
    end
  end

  // Clock the record register only to load a record and to clear it after,
  // since it holds zero between records.
  assign out_enable = !reset_n || track_line[FINISH + 3] || out_valid;

  txp_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n || !track_line[FINISH + 3]) begin
      out_data <= '0;
    end else begin
      out_data <= {status, record_tag, mask, record_variance[2], record_variance[1], record_variance[0],
                   record_position[1], face_phi};
    end
  end

endmodule
