`timescale 1ns / 1ps
// Top extreme track testbench

module txp_top_extremes_tb;

  import txp_ref_pkg::*;

  localparam int MULTIPLIERS = txp_pkg::MULTIPLIERS;
  localparam int II = (79 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int LATENCY_LIMIT = 40;
  localparam int TILE_LATENCY [6:10] = '{26, 25, 26, 25, 25};
  localparam real RING_PERIOD_NS = 20.0;
  localparam int FRAME_PERIOD = 12;
  localparam int REJOIN_LIMIT = 8;
  localparam int CORE_JUDGE_FROM = 5;
  localparam int EXTREME_TABLES = 2;
  localparam int EXTREME_GROUPS = 6;
  localparam int SATURATING_GROUPS = 2;
  localparam int TARGET_ROUNDS = 4;
  localparam int ATTEMPTS = 400;

  localparam logic [15:0] DONE = 16'h0400;

  // result registers of the tile, in job order
  localparam int RESULTS = 16;
  localparam int RESULT_W = 2;
  localparam int RESULT_M = 3;
  localparam int RESULT_S = 13;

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

  // bad input, the M04 saturation flag of tile 5 held low
`ifdef EXTREMES_BAD_FLAG
  initial force dut.g_row[0].g_tile[5].u_tile.g_result[7].flag = 1'b0;
`endif

  // run state
  int unsigned seed = 1;
  int errors = 0;
  string phase = "start";
  int core_step = 1;

  // Each failed check is an $error, so that the simulator exits non-zero.
  function automatic void fail(input string message);
    errors++;
    $error("extremes %0s core cycle %0d: %0s", phase, core_step, message);
  endfunction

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
    #300us;
    fail("watchdog expired");
    finish();
  end

  // table model
  image_t tables [16];

  // core side
  typedef struct {
    int step;
    int tile;
    track_t track;
    record_t record;
  } transfer_t;

  transfer_t flights [2][$];
  track_t track_queue [2][$];
  track_t offer [2];
  bit offer_valid [2] = '{1'b0, 1'b0};
  bit offer_taken [2] = '{1'b0, 1'b0};
  bit ready_seen [2] = '{1'b0, 1'b0};
  int deal_count [2] = '{0, 0};
  int latency = -1;
  int records_checked = 0;

  // coverage, by tile and result register
  bit counting = 1'b0;
  int sole_flag [16][RESULTS];
  int flag_rises [16][RESULTS];
  bit m_high [10];
  bit m_low [10];
  bit w_high = 1'b0;
  bit w_zero = 1'b0;

  function automatic bit at_limit(input logic [17:0] value);
    return $signed(value) == 131071 || $signed(value) == -131072;
  endfunction

  // values of the result registers in job order
  function automatic logic [RESULTS-1:0][17:0] result_values(input detail_t detail);
    return {detail.s, detail.m, 18'(detail.w), detail.p};
  endfunction

  // A result register saturates alone when its status bit is set and it is the only one at a limit of those that
  // feed the bit (P0 and P1 feed bit 0, the others bit 1). Every saturated value sits at a limit, so the one
  // register there is the one that saturated.
  function automatic bit saturates_alone(input record_t record, input detail_t detail, input int result);
    logic [RESULTS-1:0][17:0] values = result_values(detail);
    int first = (result < RESULT_W) ? 0 : RESULT_W;
    int last = (result < RESULT_W) ? RESULT_W - 1 : RESULTS - 1;
    if (!record[(result < RESULT_W) ? 138 : 139]) return 1'b0;
    for (int j = first; j <= last; j++)
      if (at_limit(values[j]) != (j == result)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void note_transfer(input int tile, input record_t record, input detail_t detail);
    for (int j = 0; j < RESULTS; j++)
      if (saturates_alone(record, detail, j)) sole_flag[tile][j]++;
    for (int i = 0; i < 10; i++) begin
      m_high[i] |= ($signed(detail.m[i]) == 131071);
      m_low[i] |= ($signed(detail.m[i]) == -131072);
    end
    w_high |= (detail.w == 131071);
    w_zero |= (detail.w == 0);
  endfunction

  // Every flag register of every tile, counted where it rises
  for (genvar r = 0; r < 2; r++) begin : g_probe_row
    for (genvar i = 0; i < 8; i++) begin : g_probe_tile
      for (genvar j = 0; j < RESULTS; j++) begin : g_probe_result
        always @(posedge dut.g_row[r].g_tile[i].u_tile.g_result[j].flag)
          if (counting) flag_rises[8 * r + i][j]++;
      end
    end
  end

  task automatic core_commit();
    for (int s = 0; s < 2; s++) begin
      if (trk_valid[s] && ready_seen[s]) begin
        transfer_t transfer;
        detail_t detail;
        transfer.step = core_step;
        transfer.tile = 8 * s + deal_count[s] % 8;
        transfer.track = trk_data[s];
        transfer.record = transport(trk_data[s], tables[transfer.tile], detail);
        note_transfer(transfer.tile, transfer.record, detail);
        flights[s].push_back(transfer);
        deal_count[s]++;
        offer_taken[s] = 1'b1;
      end
    end
  endtask

  // outputs now are those the next clock edge samples
  task automatic core_observe();
    for (int s = 0; s < 2; s++) ready_seen[s] = trk_ready[s];
    if (core_step < CORE_JUDGE_FROM) return;
    for (int s = 0; s < 2; s++) begin
      if (rec_valid[s]) begin
        if (flights[s].size() == 0) begin
          fail($sformatf("rec%0d_valid with no track in flight, data %h", s, rec_data[s]));
        end else begin
          transfer_t transfer = flights[s].pop_front();
          int measured = core_step - transfer.step;
          if (rec_data[s] !== transfer.record)
            fail($sformatf("rec%0d of the track transferred at %0d to tile %0d\n  got      %h\n  expected %h",
                           s, transfer.step, transfer.tile, rec_data[s], transfer.record));
          if (latency < 0) begin
            latency = measured;
            $display("extremes: latency L = %0d cycles", latency);
            if (latency != TILE_LATENCY[MULTIPLIERS] + 3)
              fail($sformatf("L %0d, the latency table gives %0d", latency, TILE_LATENCY[MULTIPLIERS] + 3));
          end else if (measured != latency) begin
            fail($sformatf("rec%0d latency %0d, first record gave %0d", s, measured, latency));
          end
          records_checked++;
        end
      end else begin
        if (rec_data[s] !== '0) fail($sformatf("rec%0d_data %h while rec%0d_valid is low", s, rec_data[s], s));
        if (flights[s].size() > 0 &&
            core_step - flights[s][0].step > ((latency >= 0) ? latency : LATENCY_LIMIT + 8)) begin
          fail($sformatf("no rec%0d record for the track transferred at %0d", s, flights[s][0].step));
          void'(flights[s].pop_front());
        end
      end
    end
  endtask

  task automatic core_drive();
    for (int s = 0; s < 2; s++) begin
      if (offer_taken[s]) begin
        offer_valid[s] = 1'b0;
        offer_taken[s] = 1'b0;
      end
      if (!offer_valid[s] && track_queue[s].size() > 0) begin
        offer[s] = track_queue[s].pop_front();
        offer_valid[s] = 1'b1;
      end
      trk_valid[s] = offer_valid[s];
      trk_data[s] = offer_valid[s] ? offer[s] : random_bits();
    end
  endtask

  always @(negedge clk) begin
    core_commit();
    core_step++;
    core_observe();
    core_drive();
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ring side
  typedef struct {
    logic [15:0] header;
    logic [15:0] address;
    logic [15:0] data;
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

  // Apply a write to the table model once its frame has come back done
  function automatic void frame_retired(input frame_t frame);
    logic [15:0] address = frame.address;
    if (address >= 16'h1000 && address < 16'h1800 && address[6:0] < 96)
      tables[address[10:7]][address[6:0]] = frame.data;
    else if (address[15:7] == 9'h030 && address[6:0] < 96)
      for (int t = 0; t < 16; t++) tables[t][address[6:0]] = frame.data;
  endfunction

  // Frames go FRAME_PERIOD cycles apart, so the three words of one frame leave back to back and each frame is
  // answered in the order sent.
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
        fail($sformatf("header %h of the write to %h returned as %h", frame.header, frame.address, ring_out_data));
      1: if (ring_out_data !== frame.address)
        fail($sformatf("address word %h returned as %h", frame.address, ring_out_data));
      2: begin
        if (ring_out_data !== frame.data)
          fail($sformatf("write of %h to %h returned %h", frame.data, frame.address, ring_out_data));
        frame_retired(frame);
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

  // write with hop 0 and random free header bits
  function automatic void ring_write(input logic [15:0] address, input logic [15:0] data);
    frame_t frame;
    frame.header = (16'($urandom) & 16'h01ff) | 16'h0800;
    frame.address = address;
    frame.data = data;
    outstanding.push_back(frame);
    push_word(1'b1, frame.header);
    push_word(1'b1, address);
    push_word(1'b1, data);
    repeat (FRAME_PERIOD - 3) push_word(1'b0, 16'h0);
  endfunction

  task automatic ring_flush();
    int waited = 0;
    int limit = 40 * FRAME_PERIOD + ring_queue.size();
    while (outstanding.size() > 0) begin
      @(negedge ring_clk);
      if (++waited > limit) begin
        fail($sformatf("%0d frames did not return", outstanding.size()));
        outstanding.delete();
        return;
      end
    end
  endtask

  task automatic enable_streams(input logic [1:0] enables);
    ring_write(16'h0000, {14'h0, enables});
    ring_flush();
  endtask

  // Broadcast a whole table, then one offset word of each tile on its own
  task automatic load_table(input image_t words, input bit tile_offsets);
    for (int a = 0; a < 96; a++) ring_write(16'h1800 + 16'(a), words[a]);
    if (tile_offsets)
      for (int t = 0; t < 16; t++) ring_write(16'h1000 + 16'(128 * t + 16 * (t % 6) + 13 + t / 8), random_word());
    ring_flush();
    progress(tile_offsets ? "table loaded, an offset of each tile changed" : "table loaded");
  endtask

  task automatic progress(input string message);
    $display("extremes %0s: %0s, %0d records checked, %0d frames checked", phase, message, records_checked,
             frames_checked);
  endtask

  // stimulus
  function automatic track_t random_bits();
    track_t bits;
    for (int f = 0; f < 11; f++) bits[32 * f +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [15:0] random_word();
    int bits = $urandom_range(16, 1);
    logic [15:0] value = 16'($urandom);
    logic [15:0] low_mask = 16'((32'h1 << bits) - 1);
    value &= low_mask;
    if (value[bits - 1]) value |= ~low_mask;
    return value;
  endfunction

  function automatic logic [15:0] extreme_word();
    case ($urandom_range(7))
      0, 1: return 16'h8000;
      2, 3: return 16'h7fff;
      4: return 16'hffff;
      5: return 16'h0000;
      6: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] full_scale();
    return ($urandom_range(1) == 0) ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [15:0] bounded(input int limit);
    return 16'($urandom_range(2 * limit) - limit);
  endfunction

  function automatic track_t saturating_track();
    track_t track;
    for (int f = 0; f < 11; f++) track[32 * f +: 32] = $urandom;

    // q/pT at -2^15 clamps w, so the record is flagged saturated
    track[15:0] = 16'h8000;
    return track;
  endfunction

  function automatic track_t extreme_track();
    track_t track;
    logic [15:0] term = full_scale();
    bit uniform = $urandom_range(2) != 0;
    for (int f = 0; f < 5; f++) track[16 * f +: 16] = extreme_word();
    for (int k = 0; k < 15; k++) track[80 + 16 * k +: 16] = uniform ? term : extreme_word();
    track[335:320] = 16'($urandom);
    return track;
  endfunction

  // extremes table of the tile bench, with J rows of one sign in bins 0 and 1
  function automatic void extreme_table(input int t, output image_t words);
    for (int a = 0; a < 128; a++) words[a] = extreme_word();
    for (int j = 0; j < 5; j++) begin
      words[j] = 16'h8000;
      words[5 + j] = 16'h7fff;
      words[16 + j] = 16'h7fff;
      words[16 + 5 + j] = 16'h8000;
    end
    words[15] = 16'h0000;
    words[31] = 16'h0001;
    words[47] = 16'h7fff;
    words[63] = (t == 1) ? 16'h7fff : 16'h8000;
    words[79] = (t == 1) ? 16'h0000 : 16'hffff;
    words[95] = (t == 1) ? 16'h0001 : 16'hffff;
  endfunction

  // Target tables. In bin b < 5, J row `row` is full scale except J(row, b), which is zero, and the other row is
  // zero. A track with full-scale C(k, b) terms and small other C terms then clamps M(row, b) alone, and that M
  // term meets J(row, b) = 0 in the S sums, so no S term saturates with it. Bins 0 to 2 hold one full-scale
  // noise term each, which clamps S00, S01 or S11 alone on a track with a large q/pT and a small C. Bin 5 has J
  // rows of one sign at 18,432 or more, where extreme tracks clamp every term.
  function automatic void target_table(input int row, output image_t words);
    for (int a = 0; a < 128; a++) words[a] = random_word();
    for (int b = 0; b < 5; b++) begin
      logic [15:0] scale = full_scale();
      for (int k = 0; k < 5; k++) begin
        words[16 * b + 5 * row + k] = (k == b) ? 16'h0000 : scale;
        words[16 * b + 5 * (1 - row) + k] = 16'h0000;
      end
      for (int n = 0; n < 3; n++) words[16 * b + 10 + n] = (n == b) ? full_scale() : bounded(4095);
      words[16 * b + 15] = 16'(4096 * (b + 1) - 1);
    end
    for (int k = 0; k < 5; k++) begin
      words[80 + 5 * row + k] = 16'(-$urandom_range(32768, 18432));
      words[80 + 5 * (1 - row) + k] = 16'($urandom_range(32767, 18432));
    end
    for (int n = 0; n < 3; n++) words[80 + 10 + n] = extreme_word();
    words[95] = 16'h7fff;
  endfunction

  function automatic int covariance_term(input int row, input int column);
    int low = (row < column) ? row : column;
    int high = (row < column) ? column : row;
    int term = 0;
    for (int r = 0; r < low; r++) term += 5 - r;
    return term + high - low;
  endfunction

  // |cot theta| inside bin b of a target table
  function automatic logic [15:0] cot_for_bin(input int b);
    int magnitude = $urandom_range(4096 * (b + 1) - 1, 4096 * b);
    return 16'(($urandom_range(1) == 0) ? -magnitude : magnitude);
  endfunction

  // A candidate for the result register `result`, on a table whose J row `row` is the full-scale one
  function automatic track_t target_candidate(input int result, input int row, input image_t words);
    track_t track;
    int b;
    for (int f = 0; f < 5; f++) track[16 * f +: 16] = extreme_word();
    for (int k = 0; k < 15; k++) track[80 + 16 * k +: 16] = bounded(255);
    track[335:320] = 16'($urandom);
    if (result >= RESULT_M && result < RESULT_S) begin
      logic [15:0] term = full_scale();
      b = (result - RESULT_M) % 5;
      for (int k = 0; k < 5; k++)
        track[80 + 16 * covariance_term(k, b) +: 16] = (k == b) ? extreme_word() : term;
      track[15:0] = bounded(16384);
    end else if (result >= RESULT_S) begin
      b = result - RESULT_S;
      track[15:0] = 16'(($urandom_range(1) == 0) ? -$urandom_range(32767, 28000) : $urandom_range(32767, 28000));
    end else if (result == RESULT_W) begin
      b = 3 + $urandom_range(1);
      track[15:0] = 16'h8000;
    end else begin
      b = 3 + $urandom_range(1);
      for (int k = 0; k < 5; k++)
        if (k != 2) track[16 * k +: 16] = words[16 * b + 5 * row + k][15] ? 16'h8000 : 16'h7fff;
    end
    track[47:32] = cot_for_bin(b);
    return track;
  endfunction

  // Draw candidates until the model shows the flag of `result` as the sole cause of its status bit
  function automatic track_t target_track(input int result, input int row, input int tile);
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      track_t track = target_candidate(result, row, tables[tile]);
      detail_t detail;
      record_t record = transport(track, tables[tile], detail);
      if (saturates_alone(record, detail, result)) return track;
    end
    fail($sformatf("bench: no track of %0d draws saturates result %0d alone in tile %0d", ATTEMPTS, result, tile));
    return saturating_track();
  endfunction

  typedef enum {
    KIND_EXTREME,
    KIND_SATURATING,
    KIND_TARGET
  } kind_t;

  // Queue a group of eight tracks on each stream, one for each tile in dealing order
  function automatic void queue_group(input kind_t kind, input int result, input int row);
    for (int s = 0; s < 2; s++)
      for (int n = 0; n < 8; n++) begin
        int tile = 8 * s + (deal_count[s] + track_queue[s].size()) % 8;
        case (kind)
          KIND_EXTREME: track_queue[s].push_back(extreme_track());
          KIND_SATURATING: track_queue[s].push_back(saturating_track());
          default: track_queue[s].push_back(target_track(result, row, tile));
        endcase
      end
  endfunction

  // Run the queued tracks at full rate, then disable both streams with nothing in flight
  task automatic run_queued(input string message);
    int waited = 0;
    int queued = track_queue[0].size() + track_queue[1].size();
    enable_streams(2'b11);
    while (track_queue[0].size() > 0 || track_queue[1].size() > 0 || offer_valid[0] || offer_valid[1] ||
           flights[0].size() > 0 || flights[1].size() > 0) begin
      core_cycles(1);
      if (++waited > 50000) begin
        fail("tracks still queued or in flight");
        break;
      end
    end
    core_cycles(8);
    enable_streams(2'b00);
    progress($sformatf("%0d %0s", queued, message));
  endtask

  task automatic run_extreme_tables();
    for (int t = 0; t < EXTREME_TABLES; t++) begin
      image_t words;
      phase = $sformatf("extreme table %0d", t);
      extreme_table(t, words);
      load_table(words, 1'b0);
      for (int g = 0; g < EXTREME_GROUPS; g++) queue_group(KIND_EXTREME, 0, 0);
      for (int g = 0; g < SATURATING_GROUPS; g++) queue_group(KIND_SATURATING, 0, 0);
      run_queued("extreme and saturating tracks");
    end
  endtask

  // Each result register of the full-scale row, and w and S, saturate alone in every tile
  task automatic run_target_table(input int row);
    image_t words;
    phase = $sformatf("target row %0d", row);
    target_table(row, words);
    load_table(words, 1'b1);
    for (int round = 0; round < TARGET_ROUNDS; round++) begin
      queue_group(KIND_TARGET, row, row);
      queue_group(KIND_TARGET, RESULT_W, row);
      for (int j = 0; j < 5; j++) queue_group(KIND_TARGET, RESULT_M + 5 * row + j, row);
      for (int n = 0; n < 3; n++) queue_group(KIND_TARGET, RESULT_S + n, row);
      queue_group(KIND_EXTREME, 0, 0);
      queue_group(KIND_SATURATING, 0, 0);
    end
    run_queued("tracks that saturate one result register alone");
  endtask

  // terms 0 and 1 are P0 and P1, then w, M00 to M14, S00, S01 and S11
  function automatic string result_name(input int result);
    string names [3] = '{"S00", "S01", "S11"};
    if (result < RESULT_W) return $sformatf("P%0d", result);
    if (result == RESULT_W) return "w";
    if (result < RESULT_S) return $sformatf("M%0d%0d", (result - RESULT_M) / 5, (result - RESULT_M) % 5);
    return names[result - RESULT_S];
  endfunction

  // one line for each tile that missed a sole saturation or a rising flag
  task automatic check_coverage();
    phase = "coverage";
    for (int t = 0; t < 16; t++) begin
      string missed = "";
      string flat = "";
      for (int j = 0; j < RESULTS; j++) begin
        if (sole_flag[t][j] == 0) missed = {missed, " ", result_name(j)};
        if (flag_rises[t][j] == 0) flat = {flat, " ", result_name(j)};
      end
      if (missed != "") fail($sformatf("bench: tile %0d saw no track that saturates alone:%0s", t, missed));
      if (flat != "") fail($sformatf("tile %0d flags that never rose:%0s", t, flat));
    end
    for (int i = 0; i < 10; i++)
      if (!m_high[i] || !m_low[i]) fail($sformatf("bench: M%0d%0d did not reach both 18-bit limits", i / 5, i % 5));
    if (!w_high || !w_zero) fail("bench: w did not reach 0 and 2^17 - 1");
    $display("extremes: tile 5 of row 0, M04 flag (g_result[7]) rose %0d times, %0d tracks saturated M04 alone",
             flag_rises[5][7], sole_flag[5][7]);
    for (int j = 0; j < RESULTS; j++) begin
      int fewest = sole_flag[0][j];
      int lowest = flag_rises[0][j];
      for (int t = 1; t < 16; t++) begin
        if (sole_flag[t][j] < fewest) fewest = sole_flag[t][j];
        if (flag_rises[t][j] < lowest) lowest = flag_rises[t][j];
      end
      $display("extremes: %0s in each tile, at least %0d sole saturations and %0d rises of its flag", result_name(j),
               fewest, lowest);
    end
  endtask

  initial begin
    trk_data[0] = '0;
    trk_data[1] = '0;
    for (int t = 0; t < 16; t++) begin
      for (int a = 0; a < 128; a++) tables[t][a] = '0;
      for (int j = 0; j < RESULTS; j++) begin
        sole_flag[t][j] = 0;
        flag_rises[t][j] = 0;
      end
    end
    for (int i = 0; i < 10; i++) begin
      m_high[i] = 1'b0;
      m_low[i] = 1'b0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("extremes: MULTIPLIERS %0d, II %0d, seed %0d, clock %0.3f ns, ring clock %0.1f ns", MULTIPLIERS, II,
             seed, period_ns, RING_PERIOD_NS);
`ifdef EXTREMES_BAD_FLAG
    $display("extremes: g_row[0].g_tile[5].u_tile.g_result[7].flag forced to 0");
`endif

    // core and ring resets together, then the bridge joins
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (REJOIN_LIMIT + 2) @(negedge ring_clk);
    ring_watch = 1'b1;
    counting = 1'b1;

    run_extreme_tables();
    run_target_table(0);
    run_target_table(1);
    check_coverage();
    if (records_checked == 0) fail("no record checked");
    phase = "end";
    progress("done");
    finish();
  end

endmodule
