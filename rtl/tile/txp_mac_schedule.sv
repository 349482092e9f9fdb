// MAC schedule

module txp_mac_schedule
  import txp_tile_pkg::*;
#(
  parameter int MULTIPLIERS = txp_pkg::MULTIPLIERS,
  localparam plan_t PLAN = make_plan(MULTIPLIERS),
  localparam int II = initiation_interval(MULTIPLIERS),
  localparam int LINE = int'(PLAN.finish) + OUTPUT_DELAY - 1,
  localparam int A_SOURCES = A_WORDS * int'(PLAN.copies) + 2,
  localparam int PRELOADS = PRELOAD_OFFSET + 2 * int'(PLAN.copies)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic track_valid,
  output logic window_next,
  output logic [LINE-1:0] track_line,
  output logic [MULTIPLIERS-1:0][A_SOURCES-1:0] select_a,
  output logic [MULTIPLIERS-1:0][B_SOURCES-1:0] select_b,
  output logic [MULTIPLIERS-1:0][PRELOADS-1:0] select_preload,
  output logic [MULTIPLIERS-1:0] operand_enable,
  output logic [MULTIPLIERS-1:0] product_enable,
  output logic [MULTIPLIERS-1:0] accumulate_enable,
  output logic [JOBS-1:0] result_load
);

  logic [3:0] phase;
  logic start;
  logic [LINE-1:1] line_q;

  // window counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (phase == 4'(II - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign start = track_valid && reset_n && phase == '0;
  assign window_next = !reset_n || phase == 4'(II - 1);

  // Bit d of the line is set while the track started d edges ago is in
  // flight, so every stage enable below is a fixed bit of it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_q <= '0;
    end else begin
      line_q <= {line_q[LINE-2:1], start};
    end
  end

  assign track_line = {line_q, start};

  // row controls from the static table
  for (genvar r = 0; r < MULTIPLIERS; r++) begin : g_row
    logic [II-1:0][A_SOURCES-1:0] term_a;
    logic [II-1:0][B_SOURCES-1:0] term_b;
    logic [II-1:0][PRELOADS-1:0] term_preload;
    logic [II-1:0] term_operand;
    logic [II-1:0] term_product;
    logic [II-1:0] term_accumulate;

    for (genvar s = 0; s < II; s++) begin : g_slot
      localparam slot_t SLOT = PLAN.slot[r][s];
      localparam int TIME = int'(SLOT.time_slot);

      if (!SLOT.busy) begin : g_idle
        assign term_a[s] = '0;
        assign term_b[s] = '0;
        assign term_preload[s] = '0;
        assign term_operand[s] = 1'b0;
        assign term_product[s] = 1'b0;
        assign term_accumulate[s] = 1'b0;
      end else begin : g_busy
        assign term_a[s] = A_SOURCES'(track_line[OPERAND_DELAY - 1 + TIME]) << SLOT.source_a;
        assign term_b[s] = B_SOURCES'(track_line[OPERAND_DELAY - 1 + TIME]) << SLOT.source_b;
        if (SLOT.preload == '0) begin : g_running
          assign term_preload[s] = '0;
        end else begin : g_preload
          assign term_preload[s] = PRELOADS'(track_line[OPERAND_DELAY + 1 + TIME]) << (SLOT.preload - 4'd1);
        end
        assign term_operand[s] = track_line[OPERAND_DELAY - 1 + TIME];
        assign term_product[s] = track_line[OPERAND_DELAY + TIME];
        assign term_accumulate[s] = track_line[OPERAND_DELAY + 1 + TIME];
      end
    end

    always_comb begin
      select_a[r] = '0;
      select_b[r] = '0;
      select_preload[r] = '0;
      for (int s = 0; s < II; s++) begin
        select_a[r] = select_a[r] | term_a[s];
        select_b[r] = select_b[r] | term_b[s];
        select_preload[r] = select_preload[r] | term_preload[s];
      end
    end

    assign operand_enable[r] = |term_operand;
    assign product_enable[r] = |term_product;
    assign accumulate_enable[r] = |term_accumulate;
  end

  // result register loads
  for (genvar j = 0; j < JOBS; j++) begin : g_result
    localparam int LOAD = int'(PLAN.result_line[j]);

    assign result_load[j] = track_line[LOAD];
  end

endmodule
