`timescale 1ns / 1ps
// Tile testbench

module txp_tile_tb;

  import txp_ref_pkg::*;

  localparam int MULTIPLIERS = txp_pkg::MULTIPLIERS;
  localparam int II = (79 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int LATENCY_TABLE [6:10] = '{26, 25, 26, 25, 25};
  localparam int LATENCY_LIMIT = (MULTIPLIERS == 8 || MULTIPLIERS == 10) ? 34 : 37;
  localparam int FIRST_RECORD_LIMIT = 64;
  localparam int MAX_CASES = 8192;
  localparam string VECTOR_DIR = "tests/cases/vectors/";

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic [335:0] in_data;
  logic out_valid;
  logic [143:0] out_data;
  logic cfg_valid;
  logic cfg_write;
  logic [6:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  txp_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock from +period_ns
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

  // run state
  typedef struct {
    int start;
    track_t track;
    record_t record;
    record_t alternative;
    bit has_alternative;
    int drop_after;
  } flight_t;

  typedef struct {
    logic [15:0] value;
    bit known;
  } read_t;

  string test_name = "vectors";
  int unsigned seed = 1;
  int cycle = 1;
  int errors = 0;
  bit judging = 1'b0;
  bit window_known = 1'b0;
  int e0 = 0;
  bit last_rst_n = 1'b0;
  int latency = -1;
  int records_checked = 0;
  bit vector_check = 1'b0;
  record_t vector_record;

  flight_t flights[$];
  read_t reads[int];
  image_t image;
  bit word_known [128];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0s cycle %0d: %0s", test_name, cycle, message);
  endtask

  // stop at the tenth error
  initial begin
    wait (errors >= 10);
    finish();
  end

  task automatic finish();
    if (latency >= 0) $display("FIGURE latency_cycles %0d", latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %0s", errors, test_name);
    $finish;
  endtask

  initial begin
    #200us;
    fail("watchdog expired");
    finish();
  end

  function automatic bit window_now();
    if (!rst_n) return 1'b0;
    if (!last_rst_n) return 1'b1;
    return window_known && ((cycle - e0) % II == 0);
  endfunction

  // accept the table request of this cycle into the model; the table and
  // its port have no reset, so requests are served in reset too
  task automatic commit_table();
    if (cfg_valid && cfg_write && cfg_addr < 96) begin
      image[cfg_addr] = cfg_wdata;
      word_known[cfg_addr] = 1'b1;
      foreach (flights[i]) begin
        record_t changed;
        changed = reference(flights[i].track, image);
        if (changed != flights[i].record) begin
          if (flights[i].has_alternative && changed != flights[i].alternative)
            fail("bench fault, two table writes reach one track");
          flights[i].alternative = changed;
          flights[i].has_alternative = 1'b1;
        end
      end
    end

    if (cfg_valid && !cfg_write) begin
      read_t read;
      read.known = cfg_addr >= 96 || word_known[cfg_addr];
      read.value = (cfg_addr >= 96) ? 16'h0 : image[cfg_addr];
      reads[cycle + 2] = read;
    end
  endtask

  // accept the inputs of this cycle into the model
  task automatic commit();
    if (!rst_n) begin
      foreach (flights[i])
        if (flights[i].drop_after < 0) flights[i].drop_after = cycle + 1;
      last_rst_n = 1'b0;
      commit_table();
      return;
    end
    if (!last_rst_n) begin
      e0 = cycle;
      window_known = 1'b1;
      judging = 1'b1;
    end
    last_rst_n = 1'b1;

    if (in_valid && (cycle - e0) % II == 0) begin
      flight_t flight;
      flight.start = cycle;
      flight.track = in_data;
      flight.record = vector_check ? vector_record : reference(in_data, image);
      flight.has_alternative = 1'b0;
      flight.drop_after = -1;
      flights.push_back(flight);
    end

    commit_table();
  endtask

  task automatic observe();
    if (!judging) return;

    while (flights.size() > 0 && flights[0].drop_after >= 0 && cycle > flights[0].drop_after)
      void'(flights.pop_front());

    if (out_valid) begin
      if (flights.size() == 0) begin
        fail($sformatf("out_valid with no track in flight, out_data %h", out_data));
      end else begin
        flight_t flight = flights.pop_front();
        int measured = cycle - flight.start;
        if (out_data !== flight.record && !(flight.has_alternative && out_data === flight.alternative))
          fail($sformatf("record of track started at %0d\n  got      %h\n  expected %h%s", flight.start,
                         out_data, flight.record,
                         flight.has_alternative ? $sformatf("\n  or       %h", flight.alternative) : ""));
        if (latency < 0) begin
          latency = measured;
          $display("%0s: latency LT = %0d cycles", test_name, latency);
          if (latency > LATENCY_LIMIT) fail($sformatf("LT %0d above %0d", latency, LATENCY_LIMIT));
          if (latency != LATENCY_TABLE[MULTIPLIERS])
            fail($sformatf("LT %0d, the latency table gives %0d", latency, LATENCY_TABLE[MULTIPLIERS]));
        end else if (measured != latency) begin
          fail($sformatf("latency %0d, first record gave %0d", measured, latency));
        end
        records_checked++;
      end
    end else begin
      if (out_data !== '0) fail($sformatf("out_data %h while out_valid is low", out_data));
      if (flights.size() > 0 && flights[0].drop_after < 0 &&
          cycle - flights[0].start > ((latency >= 0) ? latency : FIRST_RECORD_LIMIT)) begin
        fail($sformatf("no record for the track started at %0d", flights[0].start));
        void'(flights.pop_front());
      end
    end

    if (reads.exists(cycle)) begin
      read_t read = reads[cycle];
      if (read.known && cfg_rdata !== read.value)
        fail($sformatf("cfg_rdata %h, expected %h", cfg_rdata, read.value));
      reads.delete(cycle);
    end else if (cfg_rdata !== '0) begin
      fail($sformatf("cfg_rdata %h with no read two cycles before", cfg_rdata));
    end
  endtask

  // default inputs, random tracks between windows
  task automatic defaults();
    bit window = window_now();
    in_valid = !window && rst_n ? 1'($urandom) : 1'b0;
    in_data = random_bits();
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 7'($urandom);
    cfg_wdata = 16'($urandom);
  endtask

  // model and checks run once a cycle, ahead of the stimulus
  event cycle_done;
  always @(negedge clk) begin
    commit();
    cycle++;
    observe();
    defaults();
    ->cycle_done;
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic reset(input int length);
    rst_n = 1'b0;
    repeat (length) begin
      next_cycle();
      rst_n = 1'b0;
    end
    rst_n = 1'b1;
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

  function automatic void random_image(output image_t words);
    logic [15:0] edges [$];
    for (int a = 0; a < 128; a++) words[a] = random_word();
    for (int b = 0; b < 6; b++) begin
      int bits = $urandom_range(16, 1);
      edges.push_back(16'($urandom) & 16'((32'h1 << bits) - 1));
    end
    if ($urandom_range(3) != 0) edges.sort();
    if ($urandom_range(2) == 0) edges[5] = 16'hffff;
    for (int b = 0; b < 6; b++) words[b * 16 + 15] = edges[b];
  endfunction

  // cot theta that selects bin b of a table with increasing edges
  function automatic logic [15:0] cot_for_bin(input image_t words, input int b, input bit beyond);
    int low = (b == 0) ? 0 : int'(words[(b - 1) * 16 + 15]) + 1;
    int high = int'(words[b * 16 + 15]);
    int magnitude;
    if (beyond) begin
      low = int'(words[5 * 16 + 15]) + 1;
      high = 32768;
    end
    magnitude = low + int'($urandom_range(high - low));
    if (magnitude == 32768 || $urandom_range(1) == 0) return 16'(-magnitude);
    return 16'(magnitude);
  endfunction

  task automatic write_word(input int address, input logic [15:0] value);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 7'(address);
    cfg_wdata = value;
    next_cycle();
  endtask

  task automatic read_word(input int address);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 7'(address);
    next_cycle();
  endtask

  task automatic load_table(input image_t words);
    for (int a = 0; a < 128; a++) write_word(a, words[a]);
  endtask

  task automatic send_track(input track_t track, input int skip);
    while (!window_now()) next_cycle();
    repeat (skip) begin
      next_cycle();
      while (!window_now()) next_cycle();
    end
    in_valid = 1'b1;
    in_data = track;
    next_cycle();
  endtask

  task automatic drain();
    int waited = 0;
    while (flights.size() > 0 || reads.size() > 0) begin
      next_cycle();
      if (++waited > 200) begin
        fail("tracks still in flight after 200 cycles");
        return;
      end
    end
    cycles(2);
  endtask

  task automatic progress(input string message);
    $display("%0s: %0s, %0d records checked", test_name, message, records_checked);
  endtask

  // runs
  logic [31:0] count_line [1];
  logic [15:0] table_lines [512];
  logic [7:0] index_lines [MAX_CASES];
  logic [335:0] track_lines [MAX_CASES];
  logic [143:0] record_lines [MAX_CASES];

  task automatic run_vectors();
    string names [5] = '{"count.hex", "tables.hex", "table_index.hex", "tracks.hex", "records.hex"};
    int cases;
    int current;
    int disagreements = 0;
    int first;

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
    if (cases < 1 || cases > MAX_CASES) begin
      fail($sformatf("case count %0d outside 1 to %0d", cases, MAX_CASES));
      return;
    end
    $readmemh({VECTOR_DIR, "tables.hex"}, table_lines);
    $readmemh({VECTOR_DIR, "table_index.hex"}, index_lines, 0, cases - 1);
    $readmemh({VECTOR_DIR, "tracks.hex"}, track_lines, 0, cases - 1);
    $readmemh({VECTOR_DIR, "records.hex"}, record_lines, 0, cases - 1);
    $display("vectors: %0d cases", cases);

    first = 0;
    while (first < cases) begin
      image_t words;
      int last = first;
      current = int'(index_lines[first]);
      if (current > 3) begin
        fail($sformatf("case %0d names table %0d", first, current));
        return;
      end
      while (last + 1 < cases && index_lines[last + 1] == index_lines[first]) last++;
      for (int a = 0; a < 128; a++) words[a] = table_lines[current * 128 + a];
      load_table(words);

      // hold both models to the file
      for (int c = first; c <= last; c++) begin
        record_t model = reference(track_lines[c], image);
        if (model !== record_lines[c]) begin
          disagreements++;
          if (disagreements <= 5)
            fail($sformatf("reference models disagree on case %0d\n  file %h\n  sv   %h", c, record_lines[c], model));
        end
      end

      vector_check = 1'b1;
      for (int c = first; c <= last; c++) begin
        vector_record = record_lines[c];
        send_track(track_lines[c], 0);
      end
      vector_check = 1'b0;
      drain();
      progress($sformatf("table %0d, cases %0d to %0d", current, first, last));
      first = last + 1;
    end
    if (disagreements > 0) fail($sformatf("%0d cases where the reference models disagree", disagreements));
    if (records_checked != cases) fail($sformatf("%0d records checked of %0d cases", records_checked, cases));
  endtask

  task automatic run_random();
    for (int t = 0; t < 6; t++) begin
      image_t words;
      random_image(words);
      load_table(words);
      for (int n = 0; n < 150; n++) send_track(random_track(), 0);
      for (int n = 0; n < 150; n++) send_track(random_track(), ($urandom_range(2) == 0) ? $urandom_range(3, 1) : 0);
      drain();
      progress($sformatf("table %0d", t));
    end
  endtask

  task automatic run_bins();
    image_t words;
    int previous = -1;
    int changes = 0;
    random_image(words);
    for (int b = 0; b < 6; b++) words[b * 16 + 15] = 16'(3000 + 5000 * b);
    load_table(words);
    for (int n = 0; n < 800; n++) begin
      track_t track = random_track();
      bit beyond;
      int bin;
      do bin = $urandom_range(5); while (bin == previous);
      track[47:32] = cot_for_bin(words, bin, bin == 5 && $urandom_range(1) == 0);
      if (eta_bin(track, image, beyond) != bin) fail("bench chose the wrong bin");
      changes += (previous >= 0);
      previous = bin;
      send_track(track, 0);
    end
    drain();
    progress($sformatf("%0d consecutive bin changes", changes));
  endtask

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

  task automatic run_extremes();
    bit m_high [10] = '{default: 1'b0};
    bit m_low [10] = '{default: 1'b0};
    bit w_high = 1'b0;
    bit w_zero = 1'b0;
    for (int t = 0; t < 4; t++) begin
      image_t words;
      for (int a = 0; a < 128; a++) words[a] = extreme_word();

      // J rows of one sign in bins 0 and 1
      for (int j = 0; j < 5; j++) begin
        words[j] = 16'h8000;
        words[5 + j] = 16'h7fff;
        words[16 + j] = 16'h7fff;
        words[16 + 5 + j] = 16'h8000;
      end
      words[15] = 16'h0000;
      words[31] = 16'h0001;
      words[47] = 16'h7fff;
      words[63] = (t == 3) ? 16'h7fff : 16'h8000;
      words[79] = (t == 3) ? 16'h0000 : 16'hffff;
      words[95] = (t == 3) ? 16'h0001 : 16'hffff;
      load_table(words);

      for (int n = 0; n < 50; n++) begin
        track_t track;
        detail_t detail;
        logic [15:0] term = ($urandom_range(1) == 0) ? 16'h8000 : 16'h7fff;
        bit uniform = $urandom_range(2) != 0;
        for (int f = 0; f < 5; f++) track[16 * f +: 16] = extreme_word();
        for (int k = 0; k < 15; k++) track[80 + 16 * k +: 16] = uniform ? term : extreme_word();
        track[335:320] = 16'($urandom);
        void'(transport(track, image, detail));
        for (int i = 0; i < 10; i++) begin
          m_high[i] |= ($signed(detail.m[i]) == 131071);
          m_low[i] |= ($signed(detail.m[i]) == -131072);
        end
        w_high |= (detail.w == 131071);
        w_zero |= (detail.w == 0);
        send_track(track, 0);
      end
      drain();
      progress($sformatf("table %0d", t));
    end
    sweep_half_widths();
    for (int i = 0; i < 10; i++)
      if (!m_high[i] || !m_low[i]) fail($sformatf("M%0d%0d did not reach both 18-bit limits", i / 5, i % 5));
    if (!w_high || !w_zero) fail("w did not reach 0 and 2^17 - 1");
  endtask

  // With C zero, J01 = J13 = 1 and m00 = m11 = 2^14, face phi is phi0, face
  // eta is z0 and S00 = S11 = w, so q/pT alone sets both variances. Step it
  // by about 9% from 64 to full scale, so that both ellipse units see every
  // normalization shift, and put each point beyond a bin's reach by up to
  // twice the expected half-width, where the half-width decides which bins
  // its box touches.
  task automatic sweep_half_widths();
    image_t words;
    for (int a = 0; a < 128; a++) words[a] = 16'h0000;
    words[1] = 16'h4000;
    words[8] = 16'h4000;
    words[10] = 16'h4000;
    words[12] = 16'h4000;
    words[15] = 16'hffff;
    load_table(words);
    for (real magnitude = 64.0; magnitude < 32768.0; magnitude = magnitude * 1.09) begin
      for (int n = 0; n < 4; n++) begin
        track_t track = '0;
        int q = int'(magnitude);
        int reach = 2 * int'(3.0 * $sqrt(magnitude * magnitude / 8192.0)) + 2;
        int phi_centre = 8192 * $urandom_range(7);
        int eta_centre = -6144 + 4096 * $urandom_range(3);
        int phi_side = ($urandom_range(1) == 0) ? 1 : -1;
        int eta_side = ($urandom_range(1) == 0) ? 1 : -1;
        track[15:0] = 16'((n % 2 == 1) ? -q : q);
        track[31:16] = 16'(phi_centre + phi_side * (5120 + $urandom_range(reach, 1)));
        track[63:48] = 16'(eta_centre + eta_side * (2560 + $urandom_range(reach, 1)));
        track[335:320] = 16'($urandom);
        send_track(track, 0);
      end
    end
    drain();
    progress("half-width sweep over every normalization shift");
  endtask

  task automatic run_cfg();
    image_t words;
    int writes = 0;
    random_image(words);

    // write and read back every address
    load_table(words);
    for (int a = 0; a < 128; a++) read_word(a);
    cycles(3);
    progress("read back of 128 words");

    // random mix with gaps
    for (int n = 0; n < 600; n++) begin
      int address = $urandom_range(127);
      case ($urandom_range(3))
        0: write_word(address, 16'($urandom));
        1, 2: read_word(address);
        default: next_cycle();
      endcase
    end
    for (int a = 96; a < 128; a++) read_word(a);
    for (int n = 0; n < 64; n++) begin
      int address = $urandom_range(95);
      write_word(address, 16'($urandom));
      read_word(address);
    end
    cycles(3);
    progress("random reads and writes");

    // writes while tracks are in flight
    send_track(random_track(), 0);
    drain();
    for (int n = 0; n < 300; n++) begin
      track_t track = random_track();
      send_track(track, 0);
      if (n % ((latency + 2 * II) / II + 1) == 0) begin
        bit beyond;
        int bin = eta_bin(track, image, beyond);
        write_word(bin * 16 + $urandom_range(15), random_word());
        writes++;
      end
    end
    drain();
    progress($sformatf("%0d writes during traffic", writes));
  endtask

  task automatic run_reset();
    image_t words;
    random_image(words);
    load_table(words);
    for (int n = 0; n < 4; n++) send_track(random_track(), 0);
    drain();

    for (int episode = 0; episode < 10; episode++) begin
      int length = (episode < 3) ? episode + 1 : $urandom_range(8, 1);
      int run = $urandom_range(latency + 3 * II, II);

      // every cycle offers a track
      repeat (run) begin
        in_valid = 1'b1;
        in_data = random_track();
        next_cycle();
      end
      // table requests while in reset are served
      rst_n = 1'b0;
      repeat (length) begin
        in_valid = 1'($urandom);
        in_data = random_track();
        cfg_valid = 1'($urandom);
        cfg_write = 1'($urandom);
        cfg_addr = 7'($urandom_range(95));
        cfg_wdata = random_word();
        next_cycle();
        rst_n = 1'b0;
      end
      rst_n = 1'b1;

      // access in the first cycle after the reset
      in_valid = 1'b1;
      in_data = random_track();
      cfg_valid = 1'b1;
      cfg_write = episode % 2 == 0;
      cfg_addr = 7'($urandom_range(95));
      cfg_wdata = random_word();
      repeat (3 * II + 1) begin
        next_cycle();
        in_valid = 1'b1;
        in_data = random_track();
      end
      drain();
      progress($sformatf("reset episode %0d, %0d cycles low", episode, length));
    end
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int a = 0; a < 128; a++) begin
      image[a] = '0;
      word_known[a] = a >= 96;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("%0s: MULTIPLIERS %0d, II %0d, seed %0d, clock %0.3f ns", test_name, MULTIPLIERS, II, seed, period_ns);

    reset(12);
    case (test_name)
      "vectors": run_vectors();
      "random": run_random();
      "bins": run_bins();
      "extremes": run_extremes();
      "cfg": run_cfg();
      "reset": run_reset();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    if (records_checked == 0) fail("no record checked");
    progress("done");
    finish();
  end

endmodule
