// Mulhouse-TXP tile

module txp_tile
  import txp_tile_pkg::*;
#(
  parameter int MULTIPLIERS = txp_pkg::MULTIPLIERS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [335:0] in_data,
  output logic out_valid,
  output logic [143:0] out_data,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [6:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam plan_t PLAN = make_plan(MULTIPLIERS);
  localparam int II = initiation_interval(MULTIPLIERS);
  localparam int LINE = int'(PLAN.finish) + OUTPUT_DELAY - 1;
  localparam int COPIES = int'(PLAN.copies);
  localparam int A_SOURCES = A_WORDS * COPIES + 2;
  localparam int PRELOADS = PRELOAD_OFFSET + 2 * COPIES;
  localparam int FINISH = int'(PLAN.finish);

  logic reset_n;
  logic track_valid;
  logic window_next;
  logic [LINE-1:0] track_line;
  logic [319:0] track_port;
  logic [319:0] track_hold;
  logic [5:0] bin;
  logic beyond;
  logic [15:0] tag;
  logic [5:0][15:0][15:0] words;
  logic [5:0][15:0] edges;
  logic [COPIES-1:0] copy_load;
  logic [COPIES-1:0][14:0][15:0] copies;
  logic [A_SOURCES-1:0][17:0] source_a;
  logic [B_SOURCES-1:0][17:0] source_b;
  logic [B_SOURCES-1:0] source_flag;
  logic [MULTIPLIERS-1:0][A_SOURCES-1:0] select_a;
  logic [MULTIPLIERS-1:0][B_SOURCES-1:0] select_b;
  logic [MULTIPLIERS-1:0][PRELOADS-1:0] select_preload;
  logic [MULTIPLIERS-1:0] operand_enable;
  logic [MULTIPLIERS-1:0] product_enable;
  logic [MULTIPLIERS-1:0] accumulate_enable;
  logic [JOBS-1:0] result_load;
  logic [MULTIPLIERS-1:0][39:0] sum;
  logic [MULTIPLIERS-1:0] sum_flag;
  logic [MULTIPLIERS-1:0][17:0] rounded;
  logic [MULTIPLIERS-1:0] rounded_flag;
  logic [JOBS-1:0][17:0] result;
  logic [JOBS-1:0] result_flag;
  logic [1:0][17:0] record_position;
  logic [10:0] half_width_phi;
  logic [10:0] half_width_eta;
  logic [17:0] face_phi;
  logic phi_wrapped;
  logic [31:0] mask;
  logic empty;

  // reset port register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  txp_mac_schedule #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_schedule (
    .clk(clk),
    .reset_n(reset_n),
    .track_valid(track_valid),
    .window_next(window_next),
    .track_line(track_line),
    .select_a(select_a),
    .select_b(select_b),
    .select_preload(select_preload),
    .operand_enable(operand_enable),
    .product_enable(product_enable),
    .accumulate_enable(accumulate_enable),
    .result_load(result_load)
  );

  txp_coef_table u_table (
    .clk(clk),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .words(words)
  );

  for (genvar b = 0; b < 6; b++) begin : g_edge
    assign edges[b] = words[b][15];
  end

  txp_tile_input u_input (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .window_next(window_next),
    .start(track_line[0]),
    .hold_load(track_line[II - 1]),
    .edges(edges),
    .track_valid(track_valid),
    .track_port(track_port),
    .track_hold(track_hold),
    .bin(bin),
    .beyond(beyond),
    .tag(tag)
  );

  for (genvar c = 0; c < COPIES; c++) begin : g_copy_load
    assign copy_load[c] = track_line[JACOBIAN_DELAY - 1 + c * II];
  end

  txp_jacobian #(
    .COPIES(COPIES)
  ) u_jacobian (
    .clk(clk),
    .scan_en(scan_en),
    .bin(bin),
    .words(words),
    .copy_load(copy_load),
    .copies(copies)
  );

  // A operands: J and m of each copy, then x0 from the port and the hold copy
  for (genvar c = 0; c < COPIES; c++) begin : g_source_copy
    for (genvar w = 0; w < A_WORDS; w++) begin : g_word
      assign source_a[A_WORDS * c + w] = {{2{copies[c][w][15]}}, copies[c][w]};
    end
  end

  assign source_a[A_WORDS * COPIES] = {{2{track_port[15]}}, track_port[15:0]};
  assign source_a[A_WORDS * COPIES + 1] = {{2{track_hold[15]}}, track_hold[15:0]};

  // B operands: x, C and 2 x0 from the port and the hold copy, then M and w
  for (genvar w = 0; w < DOUBLE_X0_CODE; w++) begin : g_source_track
    assign source_b[w] = {{2{track_port[16 * w + 15]}}, track_port[16 * w +: 16]};
    assign source_b[TRACK_WORDS + w] = {{2{track_hold[16 * w + 15]}}, track_hold[16 * w +: 16]};
  end

  // The w product takes 2 x0, so that its rounding by 2^13 becomes the
  // 2^14 of every other result.
  assign source_b[DOUBLE_X0_CODE] = {track_port[15], track_port[15:0], 1'b0};
  assign source_b[TRACK_WORDS + DOUBLE_X0_CODE] = {track_hold[15], track_hold[15:0], 1'b0};

  for (genvar j = 0; j < 10; j++) begin : g_source_m
    assign source_b[2 * TRACK_WORDS + j] = result[JOB_M + j];
  end

  assign source_b[2 * TRACK_WORDS + 10] = result[JOB_W];

  always_comb begin
    source_flag = '0;
    source_flag[2 * TRACK_WORDS +: 10] = result_flag[JOB_M +: 10];
    source_flag[2 * TRACK_WORDS + 10] = result_flag[JOB_W];
  end

  // MAC rows
  for (genvar r = 0; r < MULTIPLIERS; r++) begin : g_row
    localparam int PREVIOUS = r > 0 ? r - 1 : 0;
    logic [PRELOADS-1:0][39:0] preload;

    // the 2^13 rounding term, the sum handed over by the row before, and the
    // face offsets
    always_comb begin
      preload = '0;
      preload[PRELOAD_ROUND] = 40'h2000;
      if (r > 0) begin
        preload[PRELOAD_HANDOVER] = sum[PREVIOUS];
      end
      for (int c = 0; c < COPIES; c++) begin
        for (int a = 0; a < 2; a++) begin
          preload[PRELOAD_OFFSET + 2 * c + a] = {{10{copies[c][13 + a][15]}}, copies[c][13 + a], 14'h2000};
        end
      end
    end

    txp_mac_row #(
      .A_SOURCES(A_SOURCES),
      .B_SOURCES(B_SOURCES),
      .PRELOADS(PRELOADS)
    ) u_mac_row (
      .clk(clk),
      .scan_en(scan_en),
      .source_a(source_a),
      .source_b(source_b),
      .preload(preload),
      .select_a(select_a[r]),
      .select_b(select_b[r]),
      .select_preload(select_preload[r]),
      .operand_enable(operand_enable[r]),
      .product_enable(product_enable[r]),
      .accumulate_enable(accumulate_enable[r]),
      .sum(sum[r])
    );

    // Saturation of an M or w operand travels with the S dot product that
    // reads it, so only rows that run S products carry a flag.
    if (PLAN.flagged[r]) begin : g_flag
      logic operand_flag;
      logic product_flag;
      logic accumulator_flag;

      always_ff @(posedge clk) begin
        if (operand_enable[r]) begin
          operand_flag <= (source_flag & select_b[r]) != '0;
        end
        if (product_enable[r]) begin
          product_flag <= operand_flag;
        end
        if (accumulate_enable[r]) begin
          accumulator_flag <= product_flag
                              || (select_preload[r] == '0 ? accumulator_flag : select_preload[r][PRELOAD_HANDOVER] && sum_flag[PREVIOUS]);
        end
      end

      assign sum_flag[r] = accumulator_flag;
    end else begin : g_unflagged
      assign sum_flag[r] = 1'b0;
    end

    txp_round_sat u_round_sat (
      .sum(sum[r][39:14]),
      .sum_flag(sum_flag[r]),
      .result(rounded[r]),
      .flag(rounded_flag[r])
    );
  end

  // result registers, each loaded from the row that ends its dot product
  for (genvar j = 0; j < JOBS; j++) begin : g_result
    localparam int ROW = int'(PLAN.result_row[j]);
    logic result_clk;
    logic [17:0] value;
    logic flag;

    txp_clock_gate u_gate (
      .clk(clk),
      .enable(result_load[j]),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= rounded[ROW];
      flag <= rounded_flag[ROW];
    end

    assign result[j] = value;
    assign result_flag[j] = flag;
  end

  // half-widths and bin mask
  txp_ellipse u_ellipse_phi (
    .clk(clk),
    .scan_en(scan_en),
    .normalize_enable(track_line[FINISH]),
    .lookup_enable(track_line[FINISH + 1]),
    .variance(result[JOB_S00]),
    .half_width(half_width_phi)
  );

  txp_ellipse u_ellipse_eta (
    .clk(clk),
    .scan_en(scan_en),
    .normalize_enable(track_line[FINISH]),
    .lookup_enable(track_line[FINISH + 1]),
    .variance(result[JOB_S11]),
    .half_width(half_width_eta)
  );

  txp_bin_mask u_bin_mask (
    .clk(clk),
    .scan_en(scan_en),
    .distance_enable(track_line[FINISH + 1]),
    .touch_enable(track_line[FINISH + 2]),
    .position_phi(record_position[0]),
    .position_eta(record_position[1]),
    .half_width_phi(half_width_phi),
    .half_width_eta(half_width_eta),
    .face_phi(face_phi),
    .phi_wrapped(phi_wrapped),
    .mask(mask),
    .empty(empty)
  );

  txp_tile_output #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_output (
    .clk(clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .track_line(track_line),
    .tag(tag),
    .beyond(beyond),
    .position(result[JOB_P1:JOB_P0]),
    .position_flag(result_flag[JOB_P1:JOB_P0]),
    .variance(result[JOB_S11:JOB_S00]),
    .variance_flag(result_flag[JOB_S11:JOB_S00]),
    .face_phi(face_phi),
    .phi_wrapped(phi_wrapped),
    .mask(mask),
    .empty(empty),
    .record_position(record_position),
    .out_valid(out_valid),
    .out_data(out_data)
  );

endmodule
