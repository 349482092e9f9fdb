// Tile schedule and constants

package txp_tile_pkg;

  // job codes
  localparam int JOB_P0 = 0;
  localparam int JOB_P1 = 1;
  localparam int JOB_W = 2;
  localparam int JOB_M = 3;
  localparam int JOB_S00 = 13;
  localparam int JOB_S11 = 15;
  localparam int JOBS = 16;
  localparam int GAP = 16;
  localparam int ORDER_SIZE = 21;

  // edges counted from the edge that starts a track
  localparam int JACOBIAN_DELAY = 2;
  localparam int OPERAND_DELAY = 3;
  localparam int RESULT_DELAY = 6;
  localparam int READY_DELAY = 4;
  localparam int OUTPUT_DELAY = 5;

  // operand sources
  localparam int A_WORDS = 13;
  localparam int X0_CODE = 13;
  localparam int TRACK_WORDS = 21;
  localparam int DOUBLE_X0_CODE = 20;
  localparam int M_CODE = 21;
  localparam int W_CODE = 31;
  localparam int B_SOURCES = 2 * TRACK_WORDS + 11;

  // preload sources
  localparam int PRELOAD_ROUND = 0;
  localparam int PRELOAD_HANDOVER = 1;
  localparam int PRELOAD_OFFSET = 2;

  function automatic int initiation_interval(input int multipliers);
    return (79 + multipliers - 1) / multipliers;
  endfunction

  // Jobs are laid end to end over the rows in this order (16 is an idle
  // slot). Each order came from a search for the lowest latency, then for
  // the fewest copies and operand sources.
  function automatic logic [ORDER_SIZE-1:0][4:0] job_order(input int multipliers);
    logic [ORDER_SIZE-1:0][4:0] order;
    case (multipliers)
      6: order = {5'd16, 5'd16, 5'd10, 5'd5, 5'd15, 5'd12, 5'd7, 5'd0, 5'd2, 5'd16, 5'd6, 5'd1, 5'd9, 5'd11, 5'd16, 5'd14, 5'd8, 5'd16, 5'd13, 5'd3, 5'd4};
      7: order = {5'd16, 5'd16, 5'd7, 5'd6, 5'd0, 5'd3, 5'd14, 5'd16, 5'd11, 5'd13, 5'd5, 5'd15, 5'd2, 5'd12, 5'd1, 5'd9, 5'd4, 5'd16, 5'd16, 5'd8, 5'd10};
      8: order = {5'd16, 5'd16, 5'd16, 5'd16, 5'd12, 5'd9, 5'd3, 5'd4, 5'd1, 5'd13, 5'd7, 5'd14, 5'd16, 5'd2, 5'd15, 5'd0, 5'd5, 5'd10, 5'd8, 5'd11, 5'd6};
      9: order = {5'd16, 5'd16, 5'd16, 5'd11, 5'd14, 5'd16, 5'd15, 5'd5, 5'd13, 5'd3, 5'd0, 5'd6, 5'd1, 5'd10, 5'd16, 5'd7, 5'd2, 5'd12, 5'd8, 5'd9, 5'd4};
      10: order = {5'd16, 5'd16, 5'd16, 5'd16, 5'd16, 5'd14, 5'd9, 5'd1, 5'd13, 5'd3, 5'd0, 5'd8, 5'd10, 5'd12, 5'd5, 5'd2, 5'd7, 5'd4, 5'd11, 5'd6, 5'd15};
      default: order = '1;
    endcase
    return order;
  endfunction

  function automatic int job_length(input int job);
    if (job == JOB_W || job == GAP) begin
      return 1;
    end
    if (job >= JOB_S00) begin
      return 6;
    end
    return 5;
  endfunction

  function automatic int covariance_index(input int row, input int column);
    int low;
    int high;
    low = row < column ? row : column;
    high = row < column ? column : row;
    return low * 5 - low * (low - 1) / 2 + high - low;
  endfunction

  // A operand: J(a, k) is 5 a + k, m00, m01, m11 are 10 to 12, x0 is 13
  function automatic int product_a(input int job, input int i, input int operand);
    if (job == JOB_P0 || job == JOB_P1) begin
      return 5 * job + i;
    end
    if (job == JOB_W) begin
      return X0_CODE;
    end
    if (job < JOB_S00) begin
      return job - JOB_M - (job - JOB_M) % 5 + i;
    end
    if (operand == JOB_W) begin
      return 10 + job - JOB_S00;
    end
    return (job == JOB_S00 ? 0 : 5) + (operand - JOB_M) % 5;
  endfunction

  // B operand: x0 to x4 are 0 to 4, C is 5 to 19, 2 x0 is 20, M and w follow
  function automatic int product_b(input int job, input int i, input int operand);
    if (job == JOB_P0 || job == JOB_P1) begin
      return i;
    end
    if (job == JOB_W) begin
      return DOUBLE_X0_CODE;
    end
    if (job < JOB_S00) begin
      return 5 + covariance_index(i, (job - JOB_M) % 5);
    end
    if (operand == JOB_W) begin
      return W_CODE;
    end
    return M_CODE + operand - JOB_M;
  endfunction

  // A preload of 0 keeps the running sum; k + 1 starts from preload source k.
  typedef struct packed {
    logic busy;
    logic [7:0] time_slot;
    logic [5:0] source_a;
    logic [5:0] source_b;
    logic [3:0] preload;
  } slot_t;

  // schedule of one MULTIPLIERS value, built once at elaboration
  typedef struct packed {
    slot_t [9:0][13:0] slot;
    logic [JOBS-1:0][7:0] result_line;
    logic [JOBS-1:0][3:0] result_row;
    logic [9:0] flagged;
    logic [3:0] copies;
    logic [7:0] finish;
  } plan_t;

  function automatic plan_t make_plan(input int multipliers);
    plan_t plan;
    logic [ORDER_SIZE-1:0][4:0] order;
    int interval;
    int place;
    int entry;
    int position [JOBS];
    int start [JOBS];
    int ready [JOBS];
    int operand [18];
    int key;
    int value;
    int slot;
    int first;
    int time_slot;
    int copies;
    int job;
    int i;
    int code;
    bit waiting;
    bit placed;

    plan = '0;
    interval = initiation_interval(multipliers);
    order = job_order(multipliers);

    // positions in the job order
    place = 0;
    for (int index = 0; index < ORDER_SIZE; index++) begin
      entry = int'(order[index]);
      if (entry != GAP) begin
        position[entry] = place;
      end
      place += job_length(entry);
    end

    // P, w and M start in the first window of the track
    for (int j = 0; j < JOB_S00; j++) begin
      start[j] = position[j] % interval;
      ready[j] = start[j] + job_length(j) - 1 + READY_DELAY;
    end

    // S jobs take their operands earliest ready first and wait whole
    // windows until each one is ready
    for (int s = 0; s < 3; s++) begin
      for (int j = 0; j < 5; j++) begin
        operand[6 * s + j] = JOB_M + (s == 2 ? 5 : 0) + j;
      end
      operand[6 * s + 5] = JOB_W;
      for (int j = 1; j < 6; j++) begin
        value = operand[6 * s + j];
        key = ready[value];
        slot = j;
        while (slot > 0 && ready[operand[6 * s + slot - 1]] > key) begin
          operand[6 * s + slot] = operand[6 * s + slot - 1];
          slot--;
        end
        operand[6 * s + slot] = value;
      end
      first = position[JOB_S00 + s] % interval;
      placed = 0;
      for (int stage = 0; stage < 8; stage++) begin
        waiting = 0;
        for (int j = 0; j < 6; j++) begin
          if (first + j < ready[operand[6 * s + j]]) begin
            waiting = 1;
          end
        end
        if (!waiting && !placed) begin
          start[JOB_S00 + s] = first;
          placed = 1;
        end
        first += interval;
      end
    end

    // copies of J, m and the offsets, one for each window that reads them
    copies = 1;
    for (int j = 0; j < JOBS; j++) begin
      time_slot = start[j] + job_length(j) - 1;
      if (j != JOB_W && time_slot / interval + 1 > copies) begin
        copies = time_slot / interval + 1;
      end
    end
    for (int j = JOB_P0; j <= JOB_P1; j++) begin
      if ((start[j] + 2) / interval + 1 > copies) begin
        copies = (start[j] + 2) / interval + 1;
      end
    end
    plan.copies = 4'(copies);

    // result registers
    for (int j = 0; j < JOBS; j++) begin
      plan.result_line[j] = 8'(start[j] + job_length(j) - 1 + RESULT_DELAY - 1);
      plan.result_row[j] = 4'((position[j] + job_length(j) - 1) / interval);
    end
    plan.finish = 8'((start[JOB_S00] > start[JOB_S11] ? start[JOB_S00] : start[JOB_S11]) + job_length(JOB_S00) - 1 + RESULT_DELAY);

    // The rows take the job order end to end. Operands of a product in
    // window c come from copy c; x and C come from the input port until
    // three products before the window ends, then from the hold copy.
    for (int row = 0; row < multipliers; row++) begin
      for (int s = 0; s < interval; s++) begin
        job = GAP;
        for (int j = 0; j < JOBS; j++) begin
          if (row * interval + s >= position[j]
              && row * interval + s < position[j] + job_length(j)) begin
            job = j;
          end
        end
        if (job != GAP) begin
          i = row * interval + s - position[job];
          time_slot = start[job] + i;
          plan.slot[row][s].busy = 1'b1;
          plan.flagged[row] = plan.flagged[row] || job >= JOB_S00;
          plan.slot[row][s].time_slot = 8'(time_slot);
          code = product_a(job, i, job >= JOB_S00 ? operand[6 * (job - JOB_S00) + i] : 0);
          if (code < A_WORDS) begin
            plan.slot[row][s].source_a = 6'(time_slot / interval * A_WORDS + code);
          end else begin
            plan.slot[row][s].source_a = 6'(A_WORDS * copies + (time_slot > interval - 3 ? 1 : 0));
          end
          code = product_b(job, i, job >= JOB_S00 ? operand[6 * (job - JOB_S00) + i] : 0);
          if (code < M_CODE) begin
            plan.slot[row][s].source_b = 6'((time_slot > interval - 3 ? TRACK_WORDS : 0) + code);
          end else begin
            plan.slot[row][s].source_b = 6'(2 * TRACK_WORDS + code - M_CODE);
          end
          if (i == 0 && job <= JOB_P1) begin
            plan.slot[row][s].preload = 4'(PRELOAD_OFFSET + 2 * ((start[job] + 2) / interval) + job + 1);
          end else if (i == 0) begin
            plan.slot[row][s].preload = 4'(PRELOAD_ROUND + 1);
          end else if (s == 0) begin
            plan.slot[row][s].preload = 4'(PRELOAD_HANDOVER + 1);
          end
        end
      end
    end
    return plan;
  endfunction

  // 3 T(i) of the half-width rule, T(i) the integer nearest sqrt((2 i + 1) 2^18)
  function automatic logic [63:0][14:0] root_table();
    logic [63:0][14:0] table_words;
    longint target;
    longint root;
    for (int index = 0; index < 64; index++) begin
      target = longint'(2 * index + 1) << 18;
      root = 0;
      for (int bit_index = 13; bit_index >= 0; bit_index--) begin
        if ((root + (longint'(1) << bit_index)) * (root + (longint'(1) << bit_index)) <= target) begin
          root += longint'(1) << bit_index;
        end
      end
      if (target - root * root > root) begin
        root += 1;
      end
      table_words[index] = index < 16 ? 15'd0 : 15'(3 * root);
    end
    return table_words;
  endfunction

endpackage
