`timescale 1ns / 1ps
// Top testbench

module txp_top_tb;

  import txp_ref_pkg::*;

  localparam int MULTIPLIERS = txp_pkg::MULTIPLIERS;
  localparam int II = (79 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int TRACKS_PER_KCYCLE = 16000 / II;
  localparam int LATENCY_LIMIT = 40;
  localparam int TILE_LATENCY [6:10] = '{26, 25, 26, 25, 25};
  localparam int RING_DELAY = 12;
  localparam int FRAME_PERIOD = 12;
  localparam int BULK_PERIOD = 5;
  localparam int REJOIN_LIMIT = 8;
  localparam real RING_PERIOD_NS = 20.0;
  localparam string VECTOR_DIR = "tests/cases/vectors/";

  localparam int ANSWER_SERVED = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_EITHER = 2;

  localparam int MODE_IDLE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_GAPS = 2;
  localparam int MODE_SPARSE = 3;

  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_CHANGING = 2;

  localparam int CORE_JUDGE_FROM = 5;
  localparam int RING_JUDGE_FROM = 4;

  localparam logic [15:0] DONE = 16'h0400;
  localparam logic [15:0] ERROR = 16'h0200;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic [1:0] trk_valid;
  logic [335:0] trk_data [2];
  logic [1:0] trk_ready;
  logic [1:0] rec_valid;
  logic [143:0] rec_data [2];
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [19:0] scan_in;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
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
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int core_step = 1;
  int ring_step = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0s core cycle %0d ring cycle %0d: %0s", test_name, core_step, ring_step, message);
  endtask

  // stop at the tenth error
  initial begin
    wait (errors >= 10);
    finish();
  end

  task automatic finish();
    print_latency();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %0s", errors, test_name);
    $finish;
  endtask

  initial begin
    #400us;
    fail("watchdog expired");
    finish();
  end

  // register model
  image_t tables [16];
  logic [1:0] control_model = 2'b00;
  int unsigned counters [2][4];
  bit [15:0] latches [2][4];

  function automatic logic [15:0] register_value(input logic [15:0] address);
    if (address == 16'h0000) return {14'h0, control_model};
    if (address >= 16'h1000 && address < 16'h1800 && address[6:0] < 96) return tables[address[10:7]][address[6:0]];
    return 16'h0;
  endfunction

  // core side
  typedef struct {
    int step;
    int tile;
    track_t track;
    record_t record;
    int drop_after;
  } transfer_t;

  event core_done;
  bit core_reset_low = 1'b1;
  int core_reset_start = 1;
  transfer_t flights [2][$];
  int deal_count [2] = '{0, 0};
  bit ready_allowed [2] = '{1'b0, 1'b0};
  int enable_state [2] = '{ENABLE_OFF, ENABLE_OFF};
  int ready_phase [2] = '{-1, -1};
  int ready_low_from [2] = '{CORE_JUDGE_FROM, CORE_JUDGE_FROM};
  int latency = -1;
  int latency_min = 1000;
  int latency_max = -1;
  int records_checked = 0;
  int transfers_total = 0;

  // table sweep and its coverage
  bit sweep = 1'b0;
  bit saturate = 1'b0;
  bit bin_seen [16][7];
  bit limit_seen [16][15][2];

  int stream_mode [2] = '{MODE_IDLE, MODE_IDLE};
  int stream_budget [2] = '{0, 0};
  bit offer_valid [2] = '{1'b0, 1'b0};
  track_t offer [2];
  bit offer_taken [2] = '{1'b0, 1'b0};
  int gap_left [2] = '{0, 0};
  bit offer_is_file [2] = '{1'b0, 1'b0};
  track_t track_queue [2][$];
  record_t file_queue [2][$];
  int file_checked = 0;
  bit steady_check [2] = '{1'b0, 1'b0};
  int steady_from [2] = '{0, 0};
  bit accept_history [2][$];
  bit ready_seen [2] = '{1'b0, 1'b0};

  task automatic core_commit();
    if (!rst_n) begin
      if (!core_reset_low) begin
        core_reset_low = 1'b1;
        core_reset_start = core_step;
        // records due before edge m + 3 still leave, later ones are dropped
        for (int s = 0; s < 2; s++) begin
          for (int i = 0; i < flights[s].size(); i++)
            if (flights[s][i].drop_after < 0 && (latency < 0 || flights[s][i].step + latency > core_step + 2))
              flights[s][i].drop_after = core_step + 2;
          ready_allowed[s] = 1'b0;
          ready_low_from[s] = core_step + 3;
          steady_check[s] = 1'b0;
          enable_state[s] = ENABLE_OFF;
          ready_phase[s] = -1;
        end
        control_model = 2'b00;
      end
    end else if (core_reset_low) begin
      core_reset_low = 1'b0;
      for (int s = 0; s < 2; s++) begin
        deal_count[s] = 0;
        for (int c = 0; c < 4; c++) begin
          counters[s][c] = 0;
          latches[s][c] = '0;
        end
      end
    end

    for (int s = 0; s < 2; s++) begin
      bit accepted = trk_valid[s] && ready_seen[s];
      if (!core_reset_low) ready_rule(s);
      if (accepted) begin
        transfer_t transfer;
        detail_t detail;
        transfer.step = core_step;
        transfer.tile = 8 * s + deal_count[s] % 8;
        transfer.track = trk_data[s];
        transfer.record = transport(trk_data[s], tables[transfer.tile], detail);
        if (sweep) note_sweep(transfer.tile, transfer.record, detail);
        transfer.drop_after = core_reset_low ? core_reset_start + 2 : -1;
        flights[s].push_back(transfer);
        deal_count[s]++;
        offer_taken[s] = 1'b1;
        if (!core_reset_low) begin
          counters[s][0]++;
          transfers_total++;
        end
        if (offer_is_file[s]) begin
          record_t file_record = file_queue[s].pop_front();
          if (transfer.tile % 8 == 0) begin
            if (transfer.record !== file_record) fail("SV model and vector file disagree on a table 0 case");
            file_checked++;
          end
        end
      end
      if (trk_valid[s] && !ready_seen[s] && !core_reset_low) counters[s][2]++;
      accept_history[s].push_back(accepted);
      if (accept_history[s].size() > II) void'(accept_history[s].pop_front());
    end
  endtask

  // ready is high exactly at the slot of the tile next in turn, once every II cycles
  task automatic ready_rule(input int s);
    int turn = deal_count[s] % 8;
    if (ready_phase[s] < 0) begin
      if (ready_seen[s]) ready_phase[s] = ((core_step - turn) % II + II) % II;
    end else if (enable_state[s] == ENABLE_ON) begin
      bit expected = ((core_step - ready_phase[s] - turn) % II + II) % II == 0;
      if (ready_seen[s] != expected)
        fail($sformatf("trk%0d_ready %b, the slot of tile %0d gives %b", s, ready_seen[s], 8 * s + turn, expected));
    end
  endtask

  // outputs now are those the next clock edge samples
  task automatic core_observe();
    for (int s = 0; s < 2; s++) ready_seen[s] = trk_ready[s];
    if (core_step < CORE_JUDGE_FROM) return;
    for (int s = 0; s < 2; s++) begin
      if (trk_ready[s] && !ready_allowed[s] && core_step >= ready_low_from[s])
        fail($sformatf("trk%0d_ready high while the stream is disabled or in reset", s));

      while (flights[s].size() > 0 && flights[s][0].drop_after >= 0 && core_step > flights[s][0].drop_after)
        void'(flights[s].pop_front());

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
            $display("%0s: latency L = %0d cycles", test_name, latency);
            if (latency > LATENCY_LIMIT) fail($sformatf("L %0d above %0d", latency, LATENCY_LIMIT));
            if (latency != TILE_LATENCY[MULTIPLIERS] + 3)
              fail($sformatf("L %0d, the latency table gives %0d", latency, TILE_LATENCY[MULTIPLIERS] + 3));
          end else if (measured != latency) begin
            fail($sformatf("rec%0d latency %0d, first record gave %0d", s, measured, latency));
          end
          if (measured < latency_min) latency_min = measured;
          if (measured > latency_max) latency_max = measured;
          records_checked++;
          if (!core_reset_low) begin
            counters[s][1]++;
            if (rec_data[s][138] || rec_data[s][139]) counters[s][3]++;
          end
        end
      end else begin
        if (rec_data[s] !== '0) fail($sformatf("rec%0d_data %h while rec%0d_valid is low", s, rec_data[s], s));
        if (flights[s].size() > 0 && flights[s][0].drop_after < 0 &&
            core_step - flights[s][0].step > ((latency >= 0) ? latency : LATENCY_LIMIT + 8)) begin
          fail($sformatf("no rec%0d record for the track transferred at %0d", s, flights[s][0].step));
          void'(flights[s].pop_front());
        end
      end

      // eight transfers in every II cycles at full rate
      if (steady_check[s] && core_step >= steady_from[s]) begin
        int sum = 0;
        for (int i = 0; i < accept_history[s].size(); i++) sum += accept_history[s][i];
        if (sum != 8) begin
          fail($sformatf("stream %0d took %0d tracks in the last %0d cycles at full rate", s, sum, II));
          steady_check[s] = 1'b0;
        end
      end
    end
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

  function automatic track_t random_track();

    track_t track;
    for (int f = 0; f < 20; f++) track[16 * f +: 16] = random_word();
    track[335:320] = 16'($urandom);
    return track;
  endfunction

  // tracks stay in the loaded bins when the limit is set
  int cot_limit = 0;

  // Each tile takes every bin in turn, then a track beyond the last edge and four extreme tracks, which fall
  // in bin 5. The extreme tracks hold every x at one limit and every C term at one limit.
  function automatic track_t sweep_track(input int s, input track_t track);
    int tile = 8 * s + deal_count[s] % 8;
    int category = (deal_count[s] / 8) % 11;
    if (category < 7) begin
      int low = (category == 0) ? 0 : int'(tables[tile][16 * category - 1]) + 1;
      int high = (category == 6) ? 32768 : int'(tables[tile][16 * category + 15]);
      int magnitude = $urandom_range(high, low);
      track[47:32] = 16'(($urandom_range(1) == 1) ? -magnitude : magnitude);
    end else begin
      logic [15:0] x = ((category - 7) % 2 == 1) ? 16'h7fff : 16'h8000;
      logic [15:0] c = ((category - 7) / 2 == 1) ? 16'h7fff : 16'h8000;
      for (int f = 0; f < 5; f++) track[16 * f +: 16] = x;
      for (int k = 0; k < 15; k++) track[80 + 16 * k +: 16] = c;
    end
    return track;
  endfunction

  // terms 0 and 1 are P0 and P1, then M00 to M14, S00, S01 and S11
  function automatic string term_name(input int term);
    string names [3] = '{"S00", "S01", "S11"};
    if (term < 2) return $sformatf("P%0d", term);
    if (term < 12) return $sformatf("M%0d%0d", (term - 2) / 5, (term - 2) % 5);
    return names[term - 12];
  endfunction

  function automatic void note_sweep(input int tile, input record_t record, input detail_t detail);
    logic [14:0][17:0] terms = {detail.s, detail.m, detail.p};
    bin_seen[tile][record[142] ? 6 : int'(detail.bin)] = 1'b1;
    for (int i = 0; i < 15; i++) begin
      if ($signed(terms[i]) == 131071) limit_seen[tile][i][1] = 1'b1;
      if ($signed(terms[i]) == -131072) limit_seen[tile][i][0] = 1'b1;
    end
  endfunction

  function automatic int choose_gap(input int mode);
    int draw = $urandom_range(99);
    if (mode == MODE_GAPS) begin
      if (draw < 60) return 0;
      if (draw < 85) return $urandom_range(3, 1);
      return $urandom_range(3 * II, 4);
    end
    if (mode == MODE_SPARSE) return $urandom_range(5 * II, II);
    return 0;
  endfunction

  task automatic core_drive();
    for (int s = 0; s < 2; s++) begin
      if (offer_taken[s]) begin
        offer_valid[s] = 1'b0;
        offer_taken[s] = 1'b0;
        gap_left[s] = choose_gap(stream_mode[s]);
      end
      if (!offer_valid[s] && stream_mode[s] != MODE_IDLE && stream_budget[s] != 0) begin
        if (gap_left[s] > 0) begin
          gap_left[s]--;
        end else begin
          offer_is_file[s] = track_queue[s].size() > 0;
          offer[s] = offer_is_file[s] ? track_queue[s].pop_front() : random_track();
          if (!offer_is_file[s] && cot_limit > 0) offer[s][47:32] = 16'($urandom_range(2 * cot_limit) - cot_limit);
          if (!offer_is_file[s] && sweep) offer[s] = sweep_track(s, offer[s]);

          // q/pT at -2^15 clamps w, so every record counts as saturated
          if (!offer_is_file[s] && saturate) offer[s][15:0] = 16'h8000;
          offer_valid[s] = 1'b1;
          if (stream_budget[s] > 0) stream_budget[s]--;
        end
      end
      if (stream_mode[s] == MODE_IDLE && !offer_valid[s]) gap_left[s] = 0;
      trk_valid[s] = offer_valid[s];
      trk_data[s] = offer_valid[s] ? offer[s] : random_bits();
    end
  endtask

  always @(negedge clk) begin
    core_commit();
    core_step++;
    core_observe();
    core_drive();
    ->core_done;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(core_done);
  endtask

  // ring side
  typedef struct {
    bit valid;
    logic [15:0] data;
    int frame;
  } ring_word_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] address;
    logic [15:0] data;
    int answer;
    bit check_read;
    bit check_value;
    logic [15:0] expected;
    bit retry;
    int start;
    bit returned;
    bit complete;
    bit served;
    logic [15:0] out_data;
  } frame_t;

  typedef struct {
    int first;
    int last;
  } window_t;

  event ring_done;
  ring_word_t ring_queue [$];
  frame_t frames [$];
  int frame_at [int];
  int sending_frame = -1;
  bit ring_history_valid [64];
  logic [15:0] ring_history_data [64];
  window_t ring_resets [$] = '{'{first: 1, last: -1}};
  bit ring_reset_low = 1'b1;
  int frames_acted = 0;
  int retries = 0;

  function automatic bit ring_word_valid(input int step);
    if (step < 1 || step <= ring_step - 60) return 1'b0;
    return ring_history_valid[step % 64];
  endfunction

  task automatic ring_commit();
    ring_history_valid[ring_step % 64] = ring_in_valid && ring_rst_n;
    ring_history_data[ring_step % 64] = ring_in_data;
    if (sending_frame >= 0) begin
      frames[sending_frame].start = ring_step;
      frame_at[ring_step] = sending_frame;
      frame_sent(sending_frame);
    end
    if (!ring_rst_n && !ring_reset_low) begin
      window_t window;
      window.first = ring_step;
      window.last = -1;
      ring_resets.push_back(window);
      ring_reset_low = 1'b1;
    end else if (ring_rst_n && ring_reset_low) begin
      if (ring_resets.size() > 0) ring_resets[$].last = ring_step;
      ring_reset_low = 1'b0;
    end
  endtask

  // a control write may enable a stream from the cycle its frame is sent
  task automatic frame_sent(input int id);
    if (frames[id].header[11] && frames[id].header[15:12] == 0 && frames[id].address == 16'h0000)
      for (int s = 0; s < 2; s++) begin
        if (frames[id].data[s]) ready_allowed[s] = 1'b1;
        if (frames[id].data[s] != control_model[s]) begin
          enable_state[s] = ENABLE_CHANGING;
          steady_check[s] = 1'b0;
        end
      end
  endtask

  task automatic frame_retired(input int id);
    logic [15:0] address = frames[id].address;
    logic [15:0] data = frames[id].data;
    bit write = frames[id].header[11];
    if (write && frames[id].served) begin
      if (address == 16'h0000) begin
        control_model = data[1:0];
        if (data[2])
          for (int s = 0; s < 2; s++)
            for (int c = 0; c < 4; c++) begin
              counters[s][c] = 0;
              latches[s][c] = '0;
            end
      end else if (address >= 16'h1000 && address < 16'h1800 && address[6:0] < 96) begin
        tables[address[10:7]][address[6:0]] = data;
      end else if (address >= 16'h1800 && address[15:7] == 9'h030 && address[6:0] < 96) begin
        for (int t = 0; t < 16; t++) tables[t][address[6:0]] = data;
      end
    end
    if (write && address == 16'h0000)
      for (int s = 0; s < 2; s++) begin
        if (!control_model[s] && ready_allowed[s]) begin
          ready_allowed[s] = 1'b0;
          ready_low_from[s] = core_step + 3;
        end
        enable_state[s] = control_model[s] ? ENABLE_ON : ENABLE_OFF;
      end
  endtask

  task automatic ring_observe();
    int q = ring_step - RING_DELAY;
    int first;
    int position;
    bit frame;
    logic [15:0] word;
    logic [15:0] header;
    if (ring_step < RING_JUDGE_FROM) return;
    if (!ring_out_valid && ring_out_data !== '0) fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));

    // idle from the third edge of a ring reset until the first word after it is due
    foreach (ring_resets[i]) begin
      int low = ring_resets[i].first;
      int high = ring_resets[i].last;
      if (ring_step >= low + 3 && (high < 0 || ring_step <= high + RING_DELAY - 1)) begin
        if (ring_out_valid) fail($sformatf("ring_out_valid during or after the ring reset, data %h", ring_out_data));
        return;
      end
      if (ring_step >= low + 1 && ring_step <= low + 2) return;
    end

    if (!ring_word_valid(q)) begin
      if (ring_out_valid) fail($sformatf("ring_out word %h for an idle input cycle", ring_out_data));
      return;
    end
    if (!ring_out_valid) begin
      fail($sformatf("ring_out idle where the input word %h sampled 12 cycles before is due", ring_history_data[q % 64]));
      return;
    end

    first = q;
    while (first > q - 8 && ring_word_valid(first - 1)) first--;
    position = q - first;
    frame = ring_word_valid(first) && ring_word_valid(first + 1) && ring_word_valid(first + 2) &&
            !ring_word_valid(first + 3) && !ring_word_valid(first - 1);
    word = ring_history_data[q % 64];
    header = ring_history_data[first % 64];

    if (!frame || header[10]) begin
      if (ring_out_data !== word) fail($sformatf("ring word %h forwarded as %h", word, ring_out_data));
      return;
    end
    if (header[15:12] != 0) begin
      logic [15:0] expected = (position == 0) ? word - 16'h1000 : word;
      if (ring_out_data !== expected) fail($sformatf("frame word %h with hop %0d forwarded as %h, expected %h",
                                                     word, header[15:12], ring_out_data, expected));
      return;
    end
    frame_answer(first, position, word, header);
  endtask

  // The node sets done on every frame it acts on, and error as well when the access was not performed.
  task automatic frame_answer(input int first, input int position, input logic [15:0] word, input logic [15:0] header);
    int id;
    if (!frame_at.exists(first)) begin
      fail($sformatf("node acted on a frame the bench did not send as one, header %h", header));
      return;
    end
    id = frame_at[first];
    case (position)
      0: begin
        frames[id].returned = 1'b1;
        if (ring_out_data === (header | DONE)) frames[id].served = 1'b1;
        else if (ring_out_data === (header | DONE | ERROR)) frames[id].served = 1'b0;
        else begin
          fail($sformatf("header %h returned as %h", header, ring_out_data));
          frames[id].served = 1'b0;
        end
        if (frames[id].answer == ANSWER_SERVED && !frames[id].served)
          fail($sformatf("frame %h %h %h returned with %h, expected it served", header, frames[id].address,
                         frames[id].data, ring_out_data));
        if (frames[id].answer == ANSWER_ERROR && frames[id].served)
          fail($sformatf("frame %h %h %h returned without the error flag", header, frames[id].address,
                         frames[id].data));
        frames_acted++;
      end
      1: if (ring_out_data !== word) fail($sformatf("address word %h returned as %h", word, ring_out_data));
      default: begin
        logic [15:0] expected = word;
        bit checked = 1'b1;
        if (!header[11] && frames[id].served) begin
          expected = frames[id].check_value ? frames[id].expected : register_value(frames[id].address);
          checked = frames[id].check_read || frames[id].check_value;
        end
        if (checked && ring_out_data !== expected)
          fail($sformatf("%0s of %h returned data %h, expected %h", header[11] ? "write" : "read",
                         frames[id].address, ring_out_data, expected));
        frames[id].out_data = ring_out_data;
        frames[id].complete = 1'b1;
        frame_retired(id);
        if (frames[id].retry && !frames[id].served) resend(id);
      end
    endcase
  endtask

  task automatic ring_drive();
    sending_frame = -1;
    if (ring_queue.size() > 0) begin
      ring_word_t next = ring_queue.pop_front();
      ring_in_valid = next.valid;
      ring_in_data = next.valid ? next.data : 16'($urandom);
      sending_frame = next.frame;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  endtask

  always @(negedge ring_clk) begin
    ring_commit();
    ring_step++;
    ring_observe();
    ring_drive();
    ->ring_done;
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(ring_done);
  endtask

  // ring bus-functional driver
  function automatic logic [15:0] make_header(input bit write, input int hop);

    logic [15:0] header = 16'($urandom) & 16'h01ff;
    header[15:12] = 4'(hop);
    header[11] = write;
    return header;
  endfunction

  function automatic int frame_new(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data,
                                   input int answer, input bit check_read);
    frame_t frame;
    frame.header = header;
    frame.address = address;
    frame.data = data;
    frame.answer = answer;
    frame.check_read = check_read;
    frame.check_value = 1'b0;
    frame.expected = '0;
    frame.retry = 1'b0;
    frame.start = -1;
    frame.returned = 1'b0;
    frame.complete = 1'b0;
    frame.served = 1'b0;
    frame.out_data = '0;
    frames.push_back(frame);
    return frames.size() - 1;
  endfunction

  function automatic void push_word(input bit valid, input logic [15:0] data, input int frame);
    ring_word_t word;
    word.valid = valid;
    word.data = data;
    word.frame = frame;
    ring_queue.push_back(word);
  endfunction

  function automatic void push_frame(input int id, input int idles);
    push_word(1'b1, frames[id].header, id);
    push_word(1'b1, frames[id].address, -1);
    push_word(1'b1, frames[id].data, -1);
    repeat (idles) push_word(1'b0, 16'h0, -1);
  endfunction

  function automatic int ring_write(input logic [15:0] address, input logic [15:0] data);
    int id = frame_new(make_header(1'b1, 0), address, data, ANSWER_SERVED, 1'b0);
    push_frame(id, FRAME_PERIOD - 3);
    return id;
  endfunction

  // Bulk frames go closer than the spacing that guarantees service, so each one that comes back with the
  // error flag is sent again.
  function automatic int ring_bulk(input bit write, input logic [15:0] address, input logic [15:0] data);
    int id = frame_new(make_header(write, 0), address, data, ANSWER_EITHER, !write);
    frames[id].retry = 1'b1;
    push_frame(id, BULK_PERIOD - 3);
    return id;
  endfunction

  function automatic void resend(input int id);
    int copy = ring_bulk(frames[id].header[11], frames[id].address, frames[id].data);
    frames[copy].check_read = frames[id].check_read;
    frames[copy].check_value = frames[id].check_value;
    frames[copy].expected = frames[id].expected;
    retries++;
  endfunction

  function automatic int ring_load(input logic [15:0] address, input logic [15:0] data);
    return ring_bulk(1'b1, address, data);
  endfunction

  function automatic int ring_read(input logic [15:0] address);
    int id = frame_new(make_header(1'b0, 0), address, 16'($urandom), ANSWER_SERVED, 1'b0);
    push_frame(id, FRAME_PERIOD - 3);
    return id;
  endfunction

  task automatic wait_frame(input int id);
    while (!frames[id].complete && (frames[id].start < 0 || ring_step <= frames[id].start + RING_DELAY + 3))
      @(ring_done);
  endtask

  task automatic ring_flush();
    do begin
      while (ring_queue.size() > 0) @(ring_done);
      ring_cycles(RING_DELAY + 4);
    end while (ring_queue.size() > 0);
  endtask

  task automatic read_exact(input logic [15:0] address);
    void'(ring_bulk(1'b0, address, 16'($urandom)));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [15:0] value);
    int id = ring_bulk(1'b0, address, 16'($urandom));
    frames[id].check_read = 1'b0;
    frames[id].check_value = 1'b1;
    frames[id].expected = value;
  endtask

  task automatic read_value(input logic [15:0] address, output logic [15:0] value);
    int id = ring_read(address);
    wait_frame(id);
    if (!frames[id].complete) fail($sformatf("read of %h did not return", address));
    value = frames[id].out_data;
  endtask

  task automatic write_now(input logic [15:0] address, input logic [15:0] data);
    int id = ring_write(address, data);
    wait_frame(id);
  endtask

  // Bin 0 takes every track, and each tile has its own offsets. The other edges are written too, because a
  // four-state simulator carries unknown edges into the bin choice.
  task automatic load_compact();
    image_t words;
    for (int a = 0; a < 128; a++) words[a] = random_word();
    words[15] = 16'hffff;
    for (int a = 0; a < 16; a++) void'(ring_load(16'h1800 + 16'(a), words[a]));
    for (int b = 1; b < 6; b++) void'(ring_load(16'h1800 + 16'(16 * b + 15), 16'hffff));
    for (int t = 0; t < 16; t++) void'(ring_load(16'h1000 + 16'(128 * t + 13), random_word()));
    ring_flush();
    $display("%0s: tables loaded, bin 0 with tile offsets", test_name);
  endtask

  // core and ring resets together, then the bridge joins
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(6);
    @(core_done);
    rst_n = 1'b1;
    @(ring_done);
    ring_rst_n = 1'b1;
    ring_cycles(REJOIN_LIMIT + 2);
  endtask

  task automatic set_streams(input int mode, input int budget);
    for (int s = 0; s < 2; s++) begin
      stream_mode[s] = mode;
      stream_budget[s] = budget;
    end
  endtask

  task automatic steady(input bit on);
    @(core_done);
    for (int s = 0; s < 2; s++) begin
      steady_check[s] = on;
      steady_from[s] = core_step + 3 * II + 4;
    end
  endtask

  task automatic stream_off(input int s);
    stream_mode[s] = MODE_IDLE;
    stream_budget[s] = 0;
    offer_valid[s] = 1'b0;
    trk_valid[s] = 1'b0;
  endtask

  task automatic streams_off();
    stream_off(0);
    stream_off(1);
  endtask

  task automatic drain();
    int waited = 0;
    streams_off();
    while (flights[0].size() > 0 || flights[1].size() > 0) begin
      @(core_done);
      if (++waited > 20000) begin
        fail("tracks still in flight");
        return;
      end
    end
    core_cycles(8);
  endtask

  task automatic enable_streams(input logic [1:0] enables);
    write_now(16'h0000, {14'h0, enables});
  endtask

  task automatic progress(input string message);
    $display("%0s: %0s, %0d records checked, %0d frames acted on, %0d repeated", test_name, message, records_checked,
             frames_acted, retries);
  endtask

  task automatic print_latency();
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
  endtask

  // runs
  task automatic run_workload();
    int window = 100 * II;
    int first_total;
    int rate;
    load_compact();
    set_streams(MODE_FULL, -1);
    core_cycles(4);
    enable_streams(2'b11);
    steady(1'b1);
    core_cycles(3 * II + LATENCY_LIMIT);
    first_total = transfers_total;
    core_cycles(window);
    rate = (transfers_total - first_total) * 1000 / window;
    $display("%0s: %0d tracks in %0d cycles", test_name, transfers_total - first_total, window);
    $display("FIGURE tracks_per_kcycle %0d", rate);
    if (rate != TRACKS_PER_KCYCLE) fail($sformatf("%0d tracks per 1,000 cycles, expected %0d", rate, TRACKS_PER_KCYCLE));
    steady(1'b0);
    drain();
  endtask

  // Sweep tables have rising edges and J rows of one sign in bin 5. An |J| of at least 18,432 there clamps every
  // P and M term of an extreme track at any offset. Zero and all ones are left out, because an unwritten word may
  // hold them.
  function automatic logic [15:0] sweep_word(input int bin, input int word);
    if (word == 15) return 16'(4096 * (bin + 1) + $urandom_range(2047));
    if (bin == 5 && word < 5) return 16'(-$urandom_range(32768, 18432));
    if (bin == 5 && word < 10) return 16'($urandom_range(32767, 18432));
    return random_word();
  endfunction

  function automatic bit word_taken(input image_t words, input int count, input logic [15:0] value);
    if (value == 16'h0000 || value == 16'hffff) return 1'b1;
    for (int a = 0; a < count; a++)
      if (words[a] == value) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_tables();
    image_t words;
    int tile_word [16];
    int budget = 3 * 8 * 11;

    // distinct words in every bin by broadcast, then one word of each tile on its own
    for (int a = 0; a < 96; a++)
      do words[a] = sweep_word(a / 16, a % 16);
      while (word_taken(words, a, words[a]));
    for (int a = 0; a < 96; a++) void'(ring_load(16'h1800 + 16'(a), words[a]));
    ring_flush();
    for (int t = 0; t < 16; t++) begin
      logic [15:0] value;
      tile_word[t] = 16 * (t % 6) + t;
      do value = (t == 15) ? words[tile_word[t]] + 16'($urandom_range(255, 1))
                           : words[tile_word[t]] ^ 16'($urandom_range(255, 1));
      while (word_taken(words, 96, value));
      void'(ring_load(16'h1000 + 16'(128 * t + tile_word[t]), value));
    end
    ring_flush();

    // each tile's own word and two broadcast words, which cover every word index
    for (int t = 0; t < 16; t++) begin
      read_exact(16'h1000 + 16'(128 * t + tile_word[t]));
      read_exact(16'h1000 + 16'(128 * t + 16 * ((t + 2) % 6) + (t + 5) % 16));
      read_exact(16'h1000 + 16'(128 * t + 16 * ((t + 4) % 6) + (t + 10) % 16));
    end
    ring_flush();
    progress("every word loaded, a sample of each tile read back");

    // The sweep, with both streams disabled for a while to count stalls. The coverage flags are cleared here,
    // because a simulator may start the bench's variables at ones.
    for (int t = 0; t < 16; t++) begin
      for (int b = 0; b < 7; b++) bin_seen[t][b] = 1'b0;
      for (int i = 0; i < 15; i++) limit_seen[t][i] = '{1'b0, 1'b0};
    end
    sweep = 1'b1;
    set_streams(MODE_GAPS, budget);
    enable_streams(2'b11);
    while (stream_budget[0] > budget / 2 || stream_budget[1] > budget / 2) core_cycles(100);
    enable_streams(2'b00);
    core_cycles(4 * II);
    enable_streams(2'b11);
    while (stream_budget[0] != 0 || stream_budget[1] != 0) core_cycles(100);
    drain();
    sweep = 1'b0;
    progress("bin sweep");

    // one line for each tile that missed a bin or a limit
    for (int t = 0; t < 16 && errors < 10; t++) begin
      string missed = "";
      for (int b = 0; b < 6; b++)
        if (!bin_seen[t][b]) missed = {missed, $sformatf(" bin%0d", b)};
      if (!bin_seen[t][6]) missed = {missed, " beyond"};
      for (int i = 0; i < 15; i++)
        if (!limit_seen[t][i][0] || !limit_seen[t][i][1]) missed = {missed, " ", term_name(i)};
      if (missed != "") fail($sformatf("bench: tile %0d missed tracks or 18-bit limits:%0s", t, missed));
    end

    // every counter of both streams above zero
    check_counters(2'b11);
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 4; c++)
        if (counters[s][c] == 0) fail($sformatf("bench: counter %0d of stream %0d stayed at zero", c, s));
  endtask

  logic [31:0] count_line [1];
  logic [15:0] table_lines [512];
  logic [7:0] index_lines [8192];
  logic [335:0] track_lines [8192];
  logic [143:0] record_lines [8192];

  task automatic run_gaps();
    string names [5] = '{"count.hex", "tables.hex", "table_index.hex", "tracks.hex", "records.hex"};
    image_t image;
    int cases;
    int used = 0;
    foreach (names[i]) begin
      int handle = $fopen({VECTOR_DIR, names[i]}, "r");
      if (handle == 0) begin
        fail({"cannot open ", VECTOR_DIR, names[i]});
        return;
      end
      $fclose(handle);
    end
    $readmemh({VECTOR_DIR, "count.hex"}, count_line);
    cases = int'(count_line[0]);
    if (cases < 1 || cases > 8192) begin
      fail($sformatf("case count %0d outside 1 to 8192", cases));
      return;
    end
    $readmemh({VECTOR_DIR, "tables.hex"}, table_lines);
    $readmemh({VECTOR_DIR, "table_index.hex"}, index_lines, 0, cases - 1);
    $readmemh({VECTOR_DIR, "tracks.hex"}, track_lines, 0, cases - 1);
    $readmemh({VECTOR_DIR, "records.hex"}, record_lines, 0, cases - 1);

    // bins 0 to 2 of table 0 everywhere, one offset changed on every tile but the first of each row
    for (int a = 0; a < 128; a++) image[a] = table_lines[a];
    for (int a = 0; a < 48; a++) void'(ring_load(16'h1800 + 16'(a), image[a]));
    for (int b = 3; b < 6; b++) void'(ring_load(16'h1800 + 16'(16 * b + 15), image[16 * b + 15]));
    for (int t = 0; t < 16; t++)
      if (t % 8 != 0) void'(ring_load(16'h1000 + 16'(128 * t + 16 * (t % 3) + 13), random_word()));
    ring_flush();
    $display("%0s: bins 0 to 2 of table 0 loaded, offsets changed on 14 tiles", test_name);

    for (int c = 0; c < cases && used < 240; c++) begin
      bit beyond;
      if (index_lines[c] == 0 && eta_bin(track_lines[c], image, beyond) <= 2 && !beyond) begin
        track_queue[used % 2].push_back(track_lines[c]);
        file_queue[used % 2].push_back(record_lines[c]);
        used++;
      end
    end
    for (int b = 0; b < 3; b++)
      if (int'(image[16 * b + 15]) > cot_limit) cot_limit = int'(image[16 * b + 15]);
    if (cot_limit > 32767) cot_limit = 32767;

    set_streams(MODE_GAPS, 250);
    enable_streams(2'b11);
    while (stream_budget[0] > 150 || stream_budget[1] > 150) core_cycles(100);

    // the turn stays where it was across a disable
    enable_streams(2'b00);
    core_cycles(4 * II);
    enable_streams(2'b11);
    while (stream_budget[0] != 0 || stream_budget[1] != 0) core_cycles(100);
    progress("random gaps");
    set_streams(MODE_SPARSE, 25);
    while (stream_budget[0] != 0 || stream_budget[1] != 0) core_cycles(100);
    progress("sparse traffic");
    stream_mode[0] = MODE_FULL;
    stream_budget[0] = 80;
    stream_mode[1] = MODE_GAPS;
    stream_budget[1] = 80;
    while (stream_budget[0] != 0 || stream_budget[1] != 0) core_cycles(100);
    drain();
    check_counters(2'b11);
    $display("%0s: %0d table 0 cases sent, %0d held to the vector file", test_name, used, file_checked);
    if (file_checked == 0) fail("no case reached the first tile of a row");
    if (latency_max != latency_min) fail($sformatf("latency spread %0d", latency_max - latency_min));
  endtask

  // Read every half of the counters of the selected streams, with the traffic stopped. The high halves go
  // after all low halves, so that a repeated low-half read cannot come after its high half.
  task automatic check_counters(input logic [1:0] streams);
    for (int s = 0; s < 2; s++)
      if (streams[s])
        for (int c = 0; c < 4; c++) read_expect(16'h0010 + 16'(8 * s + 2 * c), counters[s][c][15:0]);
    ring_flush();
    for (int s = 0; s < 2; s++)
      if (streams[s])
        for (int c = 0; c < 4; c++) begin
          read_expect(16'h0011 + 16'(8 * s + 2 * c), counters[s][c][31:16]);
          latches[s][c] = counters[s][c][31:16];
        end
    ring_flush();
  endtask

  // high halves alone return what the last low-half reads latched
  task automatic check_latches();
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 4; c++) read_expect(16'h0011 + 16'(8 * s + 2 * c), latches[s][c]);
    ring_flush();
  endtask

  task automatic check_halves(input string what, input logic [31:0] value, input longint earliest, input longint latest);
    if (longint'(value) < earliest - 3 || longint'(value) > latest)
      fail($sformatf("%0s read %0d, bench count %0d to %0d", what, value, earliest, latest));
  endtask

  // low half of a counter that is still counting, away from a wrap of its low half
  task automatic read_running(input string what, input int s, input int c);
    logic [15:0] low;
    longint earliest = longint'(counters[s][c]);
    longint latest;
    read_value(16'h0010 + 16'(8 * s + 2 * c), low);
    latest = longint'(counters[s][c]);
    if ((earliest - 3) >>> 16 != latest >>> 16) fail($sformatf("bench: the %0s read met a wrap", what));
    check_halves(what, {16'(latest >>> 16), low}, earliest, latest);
    latches[s][c] = 16'(latest >>> 16);
  endtask

  task automatic run_rings();
    logic [15:0] value;
    logic [15:0] low;
    logic [15:0] high;
    longint earliest;
    longint latest;
    int margin;
    int id;
    image_t words;
    logic [15:0] target = 16'h1000 + 16'(128 * 3 + 13);
    logic [15:0] unused [$] = '{16'h0002, 16'h0003, 16'h000f, 16'h0020, 16'h0021, 16'h00ff, 16'h0800, 16'h0fff,
                               16'h1060, 16'h107f, 16'h17ff, 16'h1800, 16'h1805, 16'h185f, 16'h1860, 16'h2000,
                               16'h8000, 16'hffff};

    // load
    for (int a = 0; a < 128; a++) words[a] = random_word();
    words[15] = 16'hffff;
    for (int a = 0; a < 16; a++) void'(ring_load(16'h1800 + 16'(a), words[a]));
    for (int a = 32; a < 48; a++) void'(ring_load(16'h1800 + 16'(a), words[a]));
    for (int b = 1; b < 6; b++)
      if (b != 2) void'(ring_load(16'h1800 + 16'(16 * b + 15), words[16 * b + 15]));
    for (int t = 0; t < 16; t++) void'(ring_load(16'h1000 + 16'(128 * t + 13), random_word()));
    ring_flush();

    // Both streams run with saturated records from here on. Stream 1 never stops, so that its transfer counter
    // wraps its low half, and every counter but the stall counters passes 2^16.
    saturate = 1'b1;
    stream_mode[0] = MODE_FULL;
    stream_budget[0] = 600;
    stream_mode[1] = MODE_FULL;
    stream_budget[1] = -1;
    enable_streams(2'b11);

    // status while tracks are in flight, and after stream 0 has drained
    core_cycles(3 * II + LATENCY_LIMIT);
    read_value(16'h0001, value);
    if (value !== 16'h0003) fail($sformatf("status %h during traffic on both streams, expected 0003", value));
    read_exact(16'h0000);
    while (stream_budget[0] != 0) core_cycles(100);
    stream_mode[0] = MODE_GAPS;
    stream_budget[0] = 200;
    while (stream_budget[0] != 0) core_cycles(100);
    stream_off(0);
    while (flights[0].size() > 0) core_cycles(10);
    core_cycles(8);
    read_value(16'h0001, value);
    if (value !== 16'h0002) fail($sformatf("status %h after stream 0 drained, expected 0002", value));
    check_counters(2'b01);
    progress("stream 0 counters after traffic");
    stream_mode[0] = MODE_FULL;
    stream_budget[0] = -1;

    // table read-back and unused addresses
    for (int t = 0; t < 16; t++) begin
      read_exact(16'h1000 + 16'(128 * t + 13));
      read_exact(16'h1000 + 16'(128 * t + 32 + $urandom_range(15)));
    end
    foreach (unused[i]) read_exact(unused[i]);
    ring_flush();
    progress("table read-back and unused addresses");

    // writes to unused and read-only addresses change nothing
    void'(ring_write(16'h0002, 16'hffff));
    void'(ring_write(16'h1860, 16'h1234));
    void'(ring_write(16'h1000 + 16'(128 * 5 + 100), 16'h4321));
    void'(ring_write(16'h2000, 16'h5555));
    void'(ring_write(16'h0001, 16'h0000));
    void'(ring_write(16'h0010, 16'h1111));
    void'(ring_write(16'h0017, 16'h2222));
    read_exact(16'h0000);
    read_exact(16'h1000 + 16'(128 * 5 + 100));
    read_exact(16'h1000 + 16'(128 * 5 + 13));
    ring_flush();
    read_value(16'h0001, value);
    if (value !== 16'h0003) fail($sformatf("status %h after a write to it, expected 0003", value));

    // frames for other nodes, and runs that are not frames
    value = tables[3][13];
    id = frame_new(make_header(1'b1, 1), target, ~value, ANSWER_SERVED, 1'b0);
    push_frame(id, 4);
    id = frame_new(make_header(1'b1, 15), target, ~value, ANSWER_SERVED, 1'b0);
    push_frame(id, 4);
    id = frame_new(make_header(1'b0, 2), target, 16'h0bad, ANSWER_SERVED, 1'b0);
    push_frame(id, 4);
    id = frame_new(make_header(1'b1, 0) | DONE, target, ~value, ANSWER_SERVED, 1'b0);
    push_frame(id, 4);
    for (int length = 1; length <= 6; length++)
      if (length != 3) begin
        push_word(1'b1, make_header(1'b1, 0), -1);
        if (length > 1) push_word(1'b1, target, -1);
        for (int w = 2; w < length; w++) push_word(1'b1, ~value, -1);
        repeat (4) push_word(1'b0, 16'h0, -1);
      end
    push_word(1'b1, make_header(1'b1, 1), -1);
    push_word(1'b1, target, -1);
    push_word(1'b1, ~value, -1);
    push_word(1'b1, 16'h1234, -1);
    repeat (4) push_word(1'b0, 16'h0, -1);
    ring_flush();
    read_exact(target);
    ring_flush();
    progress("forwarded frames and runs");

    // control bits above the enables read zero
    write_now(16'h0000, 16'hfffb);
    read_exact(16'h0000);
    ring_flush();

    // stream 1's transfer counter wraps its low half between a low-half and a high-half read
    margin = int'(real'(RING_DELAY + 6) * RING_PERIOD_NS / period_ns) + 40;
    while (counters[1][0] < 32'(65536 - margin - 1000)) core_cycles(1000);
    while (counters[1][0] < 32'(65536 - margin)) @(core_done);
    earliest = longint'(counters[1][0]);
    read_value(16'h0018, low);
    latest = longint'(counters[1][0]);
    if (latest >= 65536) fail("bench: the low-half read came after the wrap");
    while (counters[1][0] < 32'd65536 + 32'd64) @(core_done);
    read_running("records sent on stream 1", 1, 1);
    read_value(16'h0019, high);
    check_halves("transfer counter across the wrap", {high, low}, earliest, latest);
    earliest = longint'(counters[1][0]);
    read_value(16'h0018, low);
    latest = longint'(counters[1][0]);
    read_value(16'h0019, high);
    check_halves("transfer counter after the wrap", {high, low}, earliest, latest);
    if (high !== 16'h0001) fail($sformatf("high half %h after the wrap, expected 0001", high));
    latches[1][0] = high;
    progress("counter read across a low-half wrap");

    // Every counter but the stall counters now holds more than 2^16. Each high half is read before and after a
    // new low-half read.
    while (counters[0][1] < 32'd65536 + 32'd256 || counters[1][1] < 32'd65536 + 32'd256) core_cycles(100);
    drain();
    saturate = 1'b0;
    for (int s = 0; s < 2; s++)
      if (counters[s][3] < 32'd65536) fail($sformatf("bench: only %0d saturated records on stream %0d", counters[s][3], s));
    check_latches();
    check_counters(2'b11);
    progress("high halves after traffic");

    // counter clear, latched halves too
    write_now(16'h0000, 16'h0004);
    check_latches();
    check_counters(2'b11);
    write_now(16'h0000, 16'h0000);
    read_exact(16'h0000);
    ring_flush();
    progress("counter clear");
  endtask

  // core reset asserted at a ring cycle of a frame
  task automatic reset_during(input int id, input int offset, input int length);
    while (frames[id].start < 0 || ring_step < frames[id].start + offset) @(ring_done);
    @(core_done);
    rst_n = 1'b0;
    core_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic run_core_reset();
    int id;
    int late_id;
    logic [15:0] address = 16'h1000 + 16'(128 * 0 + 13);
    load_compact();

    // mid-traffic, the control register clears
    set_streams(MODE_FULL, -1);
    enable_streams(2'b11);
    for (int episode = 0; episode < 3; episode++) begin
      core_cycles($urandom_range(6 * II, LATENCY_LIMIT));
      rst_n = 1'b0;
      core_cycles($urandom_range(20, 4));
      streams_off();
      rst_n = 1'b1;
      ring_cycles(REJOIN_LIMIT + 1);
      read_exact(16'h0000);
      if (episode == 0) check_counters(2'b11);
      ring_flush();
      set_streams(MODE_FULL, -1);
      enable_streams(2'b11);
      progress($sformatf("core reset in traffic, episode %0d", episode));
    end

    // write and read during a core reset
    id = ring_write(address, ~tables[0][13]);
    frames[id].answer = ANSWER_ERROR;
    reset_during(id, 1, 400);
    wait_frame(id);
    id = ring_read(address);
    frames[id].answer = ANSWER_ERROR;
    reset_during(id, 1, 400);
    wait_frame(id);
    id = ring_write(address, ~tables[0][13]);
    frames[id].answer = ANSWER_ERROR;
    reset_during(id, 4, 400);
    wait_frame(id);
    ring_cycles(REJOIN_LIMIT + 1);
    read_exact(address);
    ring_flush();
    progress("ring accesses during core resets");

    // accesses in the first ring cycle after the reset ends, tracks offered from then on
    for (int episode = 0; episode < 2; episode++) begin
      @(core_done);
      rst_n = 1'b0;
      ring_cycles(3);
      id = frame_new(make_header(episode == 0, 0), address, 16'($urandom), ANSWER_EITHER, 1'b1);
      push_frame(id, REJOIN_LIMIT + 1);
      @(ring_done);
      @(core_done);
      set_streams(MODE_FULL, -1);
      rst_n = 1'b1;
      late_id = ring_write(16'h1000 + 16'(128 * 9 + 13), random_word());
      wait_frame(late_id);
      $display("%0s: %0s in the first ring cycle after a core reset returned %0s", test_name,
               (episode == 0) ? "write" : "read", frames[id].served ? "served" : "the error flag");
      read_exact(address);
      ring_flush();
    end

    enable_streams(2'b11);
    steady(1'b1);
    core_cycles(20 * II);
    steady(1'b0);
    drain();
    progress("traffic after the resets");
  endtask

  task automatic run_ring_reset();
    logic [15:0] address = 16'h1000 + 16'(128 * 4 + 48 + 13);
    logic [15:0] old_value;
    int id;
    load_compact();
    set_streams(MODE_FULL, -1);
    enable_streams(2'b11);
    steady(1'b1);
    void'(ring_write(address, 16'h1111));
    ring_flush();

    // asserted mid-frame
    for (int offset = 0; offset < 2; offset++) begin
      old_value = tables[4][48 + 13];
      id = frame_new(make_header(1'b1, 0), address, ~old_value, ANSWER_SERVED, 1'b0);
      push_frame(id, 3);
      while (frames[id].start < 0 || ring_step < frames[id].start + offset + 1) @(ring_done);
      ring_rst_n = 1'b0;
      ring_cycles(5 + offset);
      ring_rst_n = 1'b1;
      ring_cycles(RING_DELAY + 2);
      if (frames[id].returned) fail("a frame cut by a ring reset came back");
      read_exact(address);
      ring_flush();
      progress($sformatf("ring reset asserted at frame word %0d", offset + 1));
    end

    // released mid-frame, then a frame at the first edge after the reset
    for (int offset = 1; offset < 3; offset++) begin
      ring_rst_n = 1'b0;
      ring_cycles(4);
      push_word(1'b1, make_header(1'b1, 0), -1);
      push_word(1'b1, address, -1);
      push_word(1'b1, 16'h2222, -1);
      push_word(1'b0, 16'h0, -1);
      ring_cycles(offset + 1);
      ring_rst_n = 1'b1;
      ring_flush();
      read_exact(address);
      ring_flush();
    end
    for (int episode = 0; episode < 2; episode++) begin
      ring_rst_n = 1'b0;
      ring_cycles(4);
      id = frame_new(make_header(episode == 0, 0), address, (episode == 0) ? 16'h3333 : 16'h0, ANSWER_SERVED, 1'b1);
      push_frame(id, 4);
      @(ring_done);
      ring_rst_n = 1'b1;
      ring_flush();
      if (!frames[id].complete) fail("frame in the first cycle after a ring reset was not served");
    end
    read_exact(address);
    ring_flush();
    progress("ring reset released mid-frame and before a frame");

    // a ring reset with the access pending
    id = ring_write(address, 16'h4444);
    while (frames[id].start < 0 || ring_step < frames[id].start + 5) @(ring_done);
    ring_rst_n = 1'b0;
    ring_cycles(5);
    ring_rst_n = 1'b1;
    ring_cycles(RING_DELAY + 2);
    id = ring_read(address);
    wait_frame(id);
    if (frames[id].out_data !== 16'h4444 && frames[id].out_data !== tables[4][48 + 13])
      fail($sformatf("word %h after a ring reset with its write pending", frames[id].out_data));
    tables[4][48 + 13] = frames[id].out_data;
    progress("ring reset with an access pending");

    steady(1'b0);
    drain();
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trk_valid = '0;
    trk_data[0] = '0;
    trk_data[1] = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int t = 0; t < 16; t++)
      for (int a = 0; a < 128; a++) tables[t][a] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("%0s: MULTIPLIERS %0d, II %0d, seed %0d, clock %0.3f ns, ring clock %0.1f ns", test_name, MULTIPLIERS,
             II, seed, period_ns, RING_PERIOD_NS);

    start_up();
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "tables": run_tables();
      "rings": run_rings();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    ring_flush();
    if (records_checked == 0) fail("no record checked");
    progress("done");
    finish();
  end

endmodule
