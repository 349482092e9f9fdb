`timescale 1ns / 1ps
// Top extreme track bench at the ports

module txp_top_extremes_ports_tb;

  import txp_ref_pkg::*;

  localparam int MULTIPLIERS = txp_pkg::MULTIPLIERS;
  localparam int II = (79 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int LATENCY_LIMIT = 40;
  localparam int TILE_LATENCY [6:10] = '{26, 25, 26, 25, 25};
  localparam real RING_PERIOD_NS = 20.0;
  localparam int FRAME_PERIOD = 12;
  localparam int BULK_PERIOD = 4;
  localparam int REJOIN_LIMIT = 8;
  localparam int CORE_JUDGE_FROM = 5;
  localparam int EXTREME_TABLES = 2;
  localparam int EXTREME_GROUPS = 6;
  localparam int SATURATING_GROUPS = 2;
  localparam int TARGET_ROUNDS = 4;
  localparam int ATTEMPTS = 400;
  localparam int QUIET_CYCLES = 64;

  localparam logic [15:0] DONE = 16'h0400;
  localparam logic [15:0] ERROR = 16'h0200;

  // result registers of a tile in job order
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

  // run state
  int unsigned seed = 1;
  int errors = 0;
  string phase = "start";
  int core_step = 1;

  // Report each failed check as an $error, so that the simulator exits non-zero.
  function automatic void fail(input string message);
    errors++;
    $error("extremes ports %0s core cycle %0d: %0s", phase, core_step, message);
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
    record_t record;
  } transfer_t;

  transfer_t flights [2][$];
  track_t track_queue [2][$];
  track_t offer [2];
  bit offer_valid [2] = '{1'b0, 1'b0};
  bit offer_taken [2] = '{1'b0, 1'b0};
  bit ready_seen [2] = '{1'b0, 1'b0};
  int deal_count [2] = '{0, 0};
  int sequence_count [2] = '{0, 0};
  int latency = -1;
  int records_checked = 0;
  int queued [16];
  int transferred [16];
  int returned [16];

  // what the model shows of each tile's tracks
  int sole_saturations [16][RESULTS];
  int status_set [16][6];
  bit m_high [10];
  bit m_low [10];
  bit w_high = 1'b0;
  bit w_zero = 1'b0;

  function automatic bit at_limit(input logic [17:0] value);
    return $signed(value) == 131071 || $signed(value) == -131072;
  endfunction

  function automatic logic [RESULTS-1:0][17:0] result_values(input detail_t detail);
    return {detail.s, detail.m, 18'(detail.w), detail.p};
  endfunction

  // A result register saturates alone when its status bit is set and it is the only one at a limit of those that
  // feed the bit (P0 and P1 feed bit 0, the others bit 1). The record then shows that register's flag and no other,
  // so a flag that fails to rise changes the status bit at the port.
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
      if (saturates_alone(record, detail, j)) sole_saturations[tile][j]++;
    for (int b = 0; b < 6; b++)
      if (record[138 + b]) status_set[tile][b]++;
    for (int i = 0; i < 10; i++) begin
      m_high[i] |= ($signed(detail.m[i]) == 131071);
      m_low[i] |= ($signed(detail.m[i]) == -131072);
    end
    w_high |= (detail.w == 131071);
    w_zero |= (detail.w == 0);
  endfunction

  // fields of the record that differ, by name
  function automatic string differences(input record_t got, input record_t expected);
    string names [7] = '{"face phi", "face eta", "S00", "S01", "S11", "mask", "tag"};
    int edges [8] = '{0, 18, 36, 54, 72, 90, 122, 138};
    string text = "";
    for (int f = 0; f < 7; f++) begin
      record_t field_mask = ((record_t'(1) << (edges[f + 1] - edges[f])) - 1) << edges[f];
      if ((got & field_mask) !== (expected & field_mask)) text = {text, (text == "") ? "" : ", ", names[f]};
    end
    for (int b = 0; b < 6; b++)
      if (got[138 + b] !== expected[138 + b])
        text = {text, (text == "") ? "" : ", ", $sformatf("status bit %0d", b)};
    return text;
  endfunction

  // The low 12 bits of each tag count the tracks of a stream, so a tag that belongs to a later track in flight
  // shows a record out of order rather than a wrong one.
  function automatic void judge_record(input int s, input transfer_t transfer, input record_t got);
    returned[transfer.tile]++;
    records_checked++;
    if (got === transfer.record) return;
    if (got[133:122] !== transfer.record[133:122])
      for (int n = 0; n < flights[s].size(); n++)
        if (got[133:122] === flights[s][n].record[133:122]) begin
          fail($sformatf("rec%0d out of order: the record of the track transferred at %0d to tile %0d %0s %0d",
                         s, flights[s][n].step, flights[s][n].tile, "came before that of the track transferred at",
                         transfer.step));
          return;
        end
    fail($sformatf("rec%0d of the track transferred at %0d to tile %0d differs in %0s\n  got      %h\n  expected %h",
                   s, transfer.step, transfer.tile, differences(got, transfer.record), got, transfer.record));
  endfunction

  task automatic core_commit();
    for (int s = 0; s < 2; s++) begin
      if (trk_valid[s] && ready_seen[s]) begin
        transfer_t transfer;
        detail_t detail;
        transfer.step = core_step;
        transfer.tile = 8 * s + deal_count[s] % 8;
        transfer.record = transport(trk_data[s], tables[transfer.tile], detail);
        note_transfer(transfer.tile, transfer.record, detail);
        flights[s].push_back(transfer);
        transferred[transfer.tile]++;
        deal_count[s]++;
        offer_taken[s] = 1'b1;
      end
    end
  endtask

  // outputs now are those the next clock edge samples
  task automatic core_observe();
    for (int s = 0; s < 2; s++) ready_seen[s] = (trk_ready[s] === 1'b1);
    if (core_step < CORE_JUDGE_FROM) return;
    for (int s = 0; s < 2; s++) begin
      if (rec_valid[s] === 1'b1) begin
        if (flights[s].size() == 0) begin
          fail($sformatf("rec%0d_valid with no track in flight, data %h", s, rec_data[s]));
        end else begin
          transfer_t transfer = flights[s].pop_front();
          int measured = core_step - transfer.step;
          judge_record(s, transfer, rec_data[s]);
          if (latency < 0) begin
            latency = measured;
            $display("extremes ports: latency L = %0d cycles", latency);
            if (latency != TILE_LATENCY[MULTIPLIERS] + 3 || latency > LATENCY_LIMIT)
              fail($sformatf("L %0d, the latency table gives %0d", latency, TILE_LATENCY[MULTIPLIERS] + 3));
          end else if (measured != latency) begin
            fail($sformatf("rec%0d latency %0d, first record gave %0d", s, measured, latency));
          end
        end
      end else begin
        if (rec_valid[s] !== 1'b0) fail($sformatf("rec%0d_valid is %b", s, rec_valid[s]));
        if (rec_data[s] !== '0) fail($sformatf("rec%0d_data %h while rec%0d_valid is low", s, rec_data[s], s));
        if (flights[s].size() > 0 &&
            core_step - flights[s][0].step > ((latency >= 0) ? latency : LATENCY_LIMIT + 8)) begin
          fail($sformatf("no rec%0d record for the track transferred at %0d to tile %0d", s, flights[s][0].step,
                         flights[s][0].tile));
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
    int spacing;
    bit bulk;
    int attempts;
  } frame_t;

  typedef struct {
    bit valid;
    logic [15:0] data;
  } ring_word_t;

  ring_word_t ring_queue [$];
  frame_t outstanding [$];
  bit ring_watch = 1'b0;
  int position = 0;
  bit refused = 1'b0;
  int frames_checked = 0;
  int frames_refused = 0;

  // Apply a write to the table model once its frame has come back done
  function automatic void frame_retired(input frame_t frame);
    logic [15:0] address = frame.address;
    if (address >= 16'h1000 && address < 16'h1800 && address[6:0] < 96)
      tables[address[10:7]][address[6:0]] = frame.data;
    else if (address[15:7] == 9'h030 && address[6:0] < 96)
      for (int t = 0; t < 16; t++) tables[t][address[6:0]] = frame.data;
  endfunction

  function automatic void push_word(input bit valid, input logic [15:0] data);
    ring_word_t word;
    word.valid = valid;
    word.data = data;
    ring_queue.push_back(word);
  endfunction

  function automatic void send_frame(input frame_t frame);
    outstanding.push_back(frame);
    push_word(1'b1, frame.header);
    push_word(1'b1, frame.address);
    push_word(1'b1, frame.data);
    repeat (frame.spacing - 3) push_word(1'b0, 16'h0);
  endfunction

  // Write with hop 0 and random free header bits. Frames FRAME_PERIOD ring cycles apart are always served.
  // Frames BULK_PERIOD apart can find the bridge busy and come back with the error flag. Such a frame is sent
  // again at FRAME_PERIOD.
  function automatic void ring_write(input logic [15:0] address, input logic [15:0] data, input int spacing);
    frame_t frame;
    frame.header = (16'($urandom) & 16'h01ff) | 16'h0800;
    frame.address = address;
    frame.data = data;
    frame.spacing = spacing;
    frame.bulk = spacing < FRAME_PERIOD;
    frame.attempts = 1;
    send_frame(frame);
  endfunction

  // The node keeps the order of frames, so each word that leaves it belongs to the oldest frame outstanding.
  task automatic ring_observe();
    frame_t frame;
    if (!ring_watch) return;
    if (ring_out_valid !== 1'b1) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b", ring_out_valid));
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
      0: begin
        refused = frame.bulk && ring_out_data === (frame.header | DONE | ERROR);
        if (ring_out_data !== (frame.header | DONE) && !refused)
          fail($sformatf("header %h of the write to %h returned as %h", frame.header, frame.address, ring_out_data));
      end
      1: if (ring_out_data !== frame.address)
        fail($sformatf("address word %h returned as %h", frame.address, ring_out_data));
      2: begin
        if (ring_out_data !== frame.data)
          fail($sformatf("write of %h to %h returned %h", frame.data, frame.address, ring_out_data));
        void'(outstanding.pop_front());
        if (refused) begin
          frames_refused++;
          if (frame.attempts >= 8) fail($sformatf("write to %h refused %0d times", frame.address, frame.attempts));
          frame.attempts++;
          frame.spacing = FRAME_PERIOD;
          send_frame(frame);
        end else begin
          frame_retired(frame);
          frames_checked++;
        end
      end
      default: fail($sformatf("word %h beyond the third of a frame", ring_out_data));
    endcase
    position++;
  endtask

  task automatic ring_drive();
    ring_word_t word;
    word.valid = 1'b0;
    word.data = 16'($urandom);
    if (ring_queue.size() > 0) word = ring_queue.pop_front();
    ring_in_valid = word.valid;
    ring_in_data = word.valid ? word.data : 16'($urandom);
  endtask

  always @(negedge ring_clk) begin
    ring_observe();
    ring_drive();
  end

  // Wait for every frame, and fail when none comes back for longer than the queue ahead of it takes
  task automatic ring_flush();
    int waited = 0;
    int returned_before = frames_checked + frames_refused;
    while (outstanding.size() > 0) begin
      @(negedge ring_clk);
      if (frames_checked + frames_refused != returned_before) begin
        returned_before = frames_checked + frames_refused;
        waited = 0;
      end else if (++waited > 40 * FRAME_PERIOD + ring_queue.size()) begin
        fail($sformatf("%0d frames did not return", outstanding.size()));
        outstanding.delete();
        ring_queue.delete();
        return;
      end
    end
  endtask

  task automatic enable_streams(input logic [1:0] enables);
    ring_write(16'h0000, {14'h0, enables}, FRAME_PERIOD);
    ring_flush();
  endtask

  task automatic progress(input string message);
    $display("extremes ports %0s: %0s, %0d records checked, %0d frames checked, %0d refused and sent again", phase,
             message, records_checked, frames_checked, frames_refused);
  endtask

  // Broadcast a whole table, then one offset word of each tile on its own. The broadcast is flushed first, so that
  // a refused broadcast word sent again cannot overwrite a tile's offset.
  task automatic load_table(input image_t words, input bit tile_offsets);
    for (int a = 0; a < 96; a++) ring_write(16'h1800 + 16'(a), words[a], BULK_PERIOD);
    ring_flush();
    if (tile_offsets) begin
      for (int t = 0; t < 16; t++)
        ring_write(16'h1000 + 16'(128 * t + 16 * (t % 6) + 13 + t / 8), random_word(), BULK_PERIOD);
      ring_flush();
    end
    progress(tile_offsets ? "table loaded, an offset of each tile changed" : "table loaded");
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

  // q/pT at -2^15 clamps w, so the record is flagged saturated
  function automatic track_t saturating_track();
    track_t track = random_bits();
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

  // extreme table, with J rows of one sign in bins 0 and 1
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

  // Draw candidates until the model shows `result` saturating alone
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

  typedef struct {
    int stream;
    kind_t kind;
    int result;
    int row;
  } request_t;

  request_t plan [$];

  // Plan eight tracks on each stream, one for each tile in dealing order
  function automatic void plan_group(input kind_t kind, input int result, input int row);
    request_t request;
    request.kind = kind;
    request.result = result;
    request.row = row;
    for (int s = 0; s < 2; s++) begin
      request.stream = s;
      repeat (8) plan.push_back(request);
    end
  endfunction

  // Draw the planned tracks into the stream queues, each tagged with its count on its stream. The loop runs over
  // the plan, so the model is inlined at this one call site. Verilator inlines every call and unrolls loops of
  // constant count, and with a call in each unrolled loop the bench did not compile within an hour.
  function automatic void queue_plan();
    foreach (plan[i]) begin
      int s = plan[i].stream;
      int tile = 8 * s + (deal_count[s] + track_queue[s].size()) % 8;
      track_t track;
      case (plan[i].kind)
        KIND_EXTREME: track = extreme_track();
        KIND_SATURATING: track = saturating_track();
        default: track = target_track(plan[i].result, plan[i].row, tile);
      endcase
      track[331:320] = 12'(sequence_count[s]);
      sequence_count[s]++;
      track_queue[s].push_back(track);
      queued[tile]++;
    end
    plan.delete();
  endfunction

  // Run the planned tracks at full rate, then disable both streams with nothing in flight
  task automatic run_plan(input string message);
    int waited = 0;
    int count;
    queue_plan();
    count = track_queue[0].size() + track_queue[1].size();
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
    progress($sformatf("%0d %0s", count, message));
  endtask

  // Extreme and saturating tracks on an extreme table
  task automatic plan_extreme_table(input int t);
    image_t words;
    phase = $sformatf("extreme table %0d", t);
    extreme_table(t, words);
    load_table(words, 1'b0);
    repeat (EXTREME_GROUPS) plan_group(KIND_EXTREME, 0, 0);
    repeat (SATURATING_GROUPS) plan_group(KIND_SATURATING, 0, 0);
  endtask

  // P and M of the full-scale row, w and each S term saturate alone in every tile
  task automatic plan_target_table(input int row);
    image_t words;
    phase = $sformatf("target row %0d", row);
    target_table(row, words);
    load_table(words, 1'b1);
    repeat (TARGET_ROUNDS) begin
      plan_group(KIND_TARGET, row, row);
      plan_group(KIND_TARGET, RESULT_W, row);
      for (int j = 0; j < 5; j++) plan_group(KIND_TARGET, RESULT_M + 5 * row + j, row);
      for (int n = 0; n < 3; n++) plan_group(KIND_TARGET, RESULT_S + n, row);
      plan_group(KIND_EXTREME, 0, 0);
      plan_group(KIND_SATURATING, 0, 0);
    end
  endtask

  // The extreme tables, then the target tables of rows 0 and 1. The loop bound is a variable so that Verilator
  // keeps the loop, and run_plan with the model inside it, as one copy.
  task automatic run_tables();
    int extreme_tables = EXTREME_TABLES;
    for (int table_index = 0; table_index < extreme_tables + 2; table_index++) begin
      if (table_index < extreme_tables) plan_extreme_table(table_index);
      else plan_target_table(table_index - extreme_tables);
      run_plan((table_index < extreme_tables) ? "extreme and saturating tracks" :
               "tracks that saturate one result register alone");
    end
  endtask

  function automatic string result_name(input int result);
    string names [3] = '{"S00", "S01", "S11"};
    if (result < RESULT_W) return $sformatf("P%0d", result);
    if (result == RESULT_W) return "w";
    if (result < RESULT_S) return $sformatf("M%0d%0d", (result - RESULT_M) / 5, (result - RESULT_M) % 5);
    return names[result - RESULT_S];
  endfunction

  // Check that no record is left or late, and that every tile returned one record for each of its tracks
  task automatic check_counts();
    int total = 0;
    int fewest = queued[0];
    int most = queued[0];
    phase = "counts";
    core_cycles(QUIET_CYCLES);
    for (int s = 0; s < 2; s++)
      if (flights[s].size() > 0 || track_queue[s].size() > 0)
        fail($sformatf("stream %0d ends with %0d tracks in flight and %0d queued", s, flights[s].size(),
                       track_queue[s].size()));
    for (int t = 0; t < 16; t++) begin
      total += queued[t];
      if (queued[t] < fewest) fewest = queued[t];
      if (queued[t] > most) most = queued[t];
      if (transferred[t] != queued[t] || returned[t] != queued[t])
        fail($sformatf("tile %0d: %0d tracks queued, %0d transferred, %0d records returned", t, queued[t],
                       transferred[t], returned[t]));
    end
    if (records_checked != total) fail($sformatf("%0d records for %0d tracks", records_checked, total));
    if (deal_count[0] != sequence_count[0] || deal_count[1] != sequence_count[1])
      fail($sformatf("streams transferred %0d and %0d tracks of %0d and %0d", deal_count[0], deal_count[1],
                     sequence_count[0], sequence_count[1]));
    $display("extremes ports: %0d records in input order on rec0 and %0d on rec1, %0d to %0d for each tile",
             deal_count[0], deal_count[1], fewest, most);
  endtask

  // One line for each tile whose tracks left a result register without a sole saturation
  task automatic check_coverage();
    phase = "coverage";
    for (int t = 0; t < 16; t++) begin
      string missed = "";
      for (int j = 0; j < RESULTS; j++)
        if (sole_saturations[t][j] == 0) missed = {missed, " ", result_name(j)};
      if (missed != "") fail($sformatf("bench: tile %0d saw no track that saturates alone:%0s", t, missed));
    end
    for (int i = 0; i < 10; i++)
      if (!m_high[i] || !m_low[i]) fail($sformatf("bench: M%0d%0d did not reach both 18-bit limits", i / 5, i % 5));
    if (!w_high || !w_zero) fail("bench: w did not reach 0 and 2^17 - 1");
    $display("extremes ports: tile 5, %0d records whose status bit 1 rests on M04 alone", sole_saturations[5][7]);
    for (int j = 0; j < RESULTS; j++) begin
      int fewest = sole_saturations[0][j];
      for (int t = 1; t < 16; t++)
        if (sole_saturations[t][j] < fewest) fewest = sole_saturations[t][j];
      $display("extremes ports: %0s, saturated alone in each tile at least %0d times", result_name(j), fewest);
    end
    for (int b = 0; b < 6; b++) begin
      int fewest = status_set[0][b];
      for (int t = 1; t < 16; t++)
        if (status_set[t][b] < fewest) fewest = status_set[t][b];
      $display("extremes ports: status bit %0d, set in each tile at least %0d times", b, fewest);
    end
  endtask

  initial begin
    trk_data[0] = '0;
    trk_data[1] = '0;
    for (int t = 0; t < 16; t++) begin
      for (int a = 0; a < 128; a++) tables[t][a] = '0;
      for (int j = 0; j < RESULTS; j++) sole_saturations[t][j] = 0;
      for (int b = 0; b < 6; b++) status_set[t][b] = 0;
      queued[t] = 0;
      transferred[t] = 0;
      returned[t] = 0;
    end
    for (int i = 0; i < 10; i++) begin
      m_high[i] = 1'b0;
      m_low[i] = 1'b0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("extremes ports: MULTIPLIERS %0d, II %0d, seed %0d, clock %0.3f ns, ring clock %0.1f ns", MULTIPLIERS,
             II, seed, period_ns, RING_PERIOD_NS);

    // core and ring resets together, then the bridge joins
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (REJOIN_LIMIT + 2) @(negedge ring_clk);
    ring_watch = 1'b1;

    run_tables();
    check_counts();
    check_coverage();
    if (records_checked == 0) fail("no record checked");
    phase = "end";
    progress("done");
    finish();
  end

endmodule
