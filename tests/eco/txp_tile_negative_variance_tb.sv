`timescale 1ns / 1ps
// Tile negative-variance testbench

module txp_tile_negative_variance_tb;

  import txp_ref_pkg::*;

  localparam int MULTIPLIERS = txp_pkg::MULTIPLIERS;
  localparam int II = (79 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int LATENCY_TABLE [6:10] = '{26, 25, 26, 25, 25};
  localparam int LT = LATENCY_TABLE[MULTIPLIERS];
  localparam int TABLES = 2;
  localparam int MAX_DIRECTED = 256;
  localparam int CLASSES = 48;
  localparam int RESET_LENGTHS [6] = '{1, 2, 3, 4, 6, 8};
  localparam logic [15:0] LAST_ORDINARY_TAG = 16'hebff;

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

  // directed tracks from tests/eco/find_negative_tracks.py
  typedef struct {
    int table_number;
    int kind;
    logic [5:0] status_before;
    track_t track;
  } directed_t;

  typedef struct {
    int start;
    track_t track;
    record_t record;
    int source;
    bit first_window;
    int drop_after;
  } flight_t;

  typedef int index_queue_t [$];

  string eco_dir = "tests/eco/";
  int unsigned seed = 1;
  int error_limit = 20;
  int cycle = 1;
  int errors = 0;
  bit judging = 1'b0;
  bit window_known = 1'b0;
  int e0 = 0;
  bit last_rst_n = 1'b0;
  string phase = "start";

  directed_t directed [$];
  flight_t flights [$];
  image_t image;
  logic [15:0] table_lines [TABLES * 128];
  logic [351:0] track_lines [MAX_DIRECTED];

  // directed track offered in this cycle, -1 for an ordinary one
  int offer_source = -1;

  // counts
  int taken = 0;
  int records_checked = 0;
  int negative_records = 0;
  int dropped = 0;
  int missing = 0;
  int ordinary_negative = 0;
  int episodes = 0;
  int first_window_checked = 0;
  int directed_checked [MAX_DIRECTED];
  int class_listed [CLASSES];
  int class_mid_traffic [CLASSES];
  int class_after_reset [CLASSES];

  task automatic fail(input string message);
    errors++;
    $display("ERROR negative_variance %0s cycle %0d: %0s", phase, cycle, message);
  endtask

  // stop at +error_limit errors
  initial begin
    wait (errors >= error_limit);
    finish();
  end

  task automatic finish();
    $display("negative_variance: %0d tracks taken, %0d records checked, %0d with a negative variance, %0d dropped by reset",
             taken, records_checked, negative_records, dropped);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #100us;
    fail("watchdog expired");
    finish();
  end

  // record fields and labels

  function automatic int negative_kind(input record_t record);
    return int'(record[53]) + 2 * int'(record[89]);
  endfunction

  function automatic int class_of(input int kind, input logic [5:0] status);
    return 16 * (kind - 1) + 8 * int'(status[0]) + 4 * int'(status[1]) + 2 * int'(status[3]) + int'(status[4]);
  endfunction

  function automatic string class_text(input int index);
    string kinds [3] = '{"S00", "S11", "S00 and S11"};
    string bits = "";
    if ((index & 8) != 0) bits = {bits, " 0"};
    if ((index & 4) != 0) bits = {bits, " 1"};
    if ((index & 2) != 0) bits = {bits, " 3"};
    if ((index & 1) != 0) bits = {bits, " 4"};
    return $sformatf("%0s < 0, other status bits%0s", kinds[index / 16], (bits == "") ? " none" : bits);
  endfunction

  function automatic string variance_text(input record_t record);
    case (negative_kind(record))
      1: return "negative variance (S00)";
      2: return "negative variance (S11)";
      3: return "negative variance (S00 and S11)";
      default: return "no negative variance";
    endcase
  endfunction

  function automatic string flight_text(input flight_t flight);
    string text = $sformatf("tag %h, ", flight.record[137:122]);
    if (flight.source >= 0) text = {text, $sformatf("directed track %0d", flight.source)};
    else text = {text, "ordinary track"};
    if (flight.first_window) text = {text, " in the first window after reset"};
    return {text, ", ", variance_text(flight.record)};
  endfunction

  function automatic string field_value(input int field, input record_t record);
    case (field)
      0: return $sformatf("%h", record[17:0]);
      1: return $sformatf("%h", record[35:18]);
      2: return $sformatf("%h", record[53:36]);
      3: return $sformatf("%h", record[71:54]);
      4: return $sformatf("%h", record[89:72]);
      5: return $sformatf("%h", record[121:90]);
      6: return $sformatf("%h", record[137:122]);
      default: return $sformatf("%h", record[143:138]);
    endcase
  endfunction

  // compare field by field, one line for each field that differs
  task automatic check_record(input flight_t flight, input record_t got);
    string names [8] = '{"face_phi", "face_eta", "S00", "S01", "S11", "mask", "tag", "status"};
    for (int f = 0; f < 8; f++)
      if (field_value(f, got) != field_value(f, flight.record))
        fail($sformatf("record of %0s: %0s %0s, expected %0s", flight_text(flight), names[f], field_value(f, got),
                       field_value(f, flight.record)));
  endtask

  // model of the tile

  function automatic bit window_now();
    if (!rst_n) return 1'b0;
    if (!last_rst_n) return 1'b1;
    return window_known && ((cycle - e0) % II == 0);
  endfunction

  // The table and its port have no reset, so writes are served in reset too.
  task automatic commit_table();
    if (cfg_valid && cfg_write && cfg_addr < 96) image[cfg_addr] = cfg_wdata;
  endtask

  // The reference must give a negative variance an empty mask and status bit 5.
  task automatic check_reference(input flight_t flight);
    if (flight.record[140] && (flight.record[121:90] != '0 || !flight.record[143]))
      fail($sformatf("reference record of %0s has mask %h and status %h, so the reference package is not the patched one",
                     flight_text(flight), flight.record[121:90], flight.record[143:138]));
  endtask

  // take this cycle's inputs into the model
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
      flight.record = reference(in_data, image);
      flight.source = offer_source;
      flight.first_window = cycle == e0;
      flight.drop_after = -1;
      check_reference(flight);
      flights.push_back(flight);
      taken++;
    end

    commit_table();
  endtask

  task automatic note_record(input flight_t flight);
    int kind = negative_kind(flight.record);
    records_checked++;
    if (kind == 0) return;
    negative_records++;
    if (flight.source < 0) begin
      ordinary_negative++;
      return;
    end
    directed_checked[flight.source]++;
    if (flight.first_window) begin
      first_window_checked++;
      class_after_reset[class_of(kind, flight.record[143:138])]++;
    end else begin
      class_mid_traffic[class_of(kind, flight.record[143:138])]++;
    end
  endtask

  task automatic observe();
    if (!judging) return;

    while (flights.size() > 0 && flights[0].drop_after >= 0 && cycle > flights[0].drop_after) begin
      void'(flights.pop_front());
      dropped++;
    end

    if (out_valid) begin
      if (flights.size() == 0) begin
        fail($sformatf("out_valid with no track in flight, out_data %h", out_data));
      end else begin
        flight_t flight = flights.pop_front();
        check_record(flight, out_data);
        if (cycle - flight.start != LT)
          fail($sformatf("record of %0s after %0d cycles, expected %0d", flight_text(flight), cycle - flight.start, LT));
        note_record(flight);
      end
    end else begin
      if (out_data !== '0) fail($sformatf("out_data %h while out_valid is low", out_data));
      if (flights.size() > 0 && flights[0].drop_after < 0 && cycle - flights[0].start > LT) begin
        fail($sformatf("no record of %0s, taken at cycle %0d", flight_text(flights[0]), flights[0].start));
        void'(flights.pop_front());
        missing++;
      end
    end

    if (cfg_rdata !== '0) fail($sformatf("cfg_rdata %h with no read", cfg_rdata));
  endtask

  // Between windows the tile sees valid tracks, half of them directed ones,
  // which it must ignore.
  task automatic defaults();
    bit window = window_now();
    in_valid = !window && rst_n ? 1'($urandom) : 1'b0;
    in_data = ($urandom_range(1) == 0 && directed.size() > 0) ?
        directed[$urandom_range(directed.size() - 1)].track : random_bits();
    offer_source = -1;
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

  // An ordinary track has a diagonally dominant covariance, which is
  // positive semi-definite, so only rounding can make its variance negative.
  function automatic track_t ordinary_track();
    track_t track = '0;
    int diagonal [5];
    int term = 0;
    for (int f = 0; f < 5; f++) track[16 * f +: 16] = random_word();
    for (int i = 0; i < 5; i++) diagonal[i] = int'($urandom_range(32767)) >> $urandom_range(14);
    for (int i = 0; i < 5; i++)
      for (int j = i; j < 5; j++) begin
        int limit = ((diagonal[i] < diagonal[j]) ? diagonal[i] : diagonal[j]) / 4;
        int value = (i == j) ? diagonal[i] : int'($urandom_range(2 * limit)) - limit;
        track[80 + 16 * term +: 16] = 16'(value);
        term++;
      end
    track[335:320] = 16'($urandom_range(LAST_ORDINARY_TAG));
    return track;
  endfunction

  task automatic write_word(input int address, input logic [15:0] value);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 7'(address);
    cfg_wdata = value;
    next_cycle();
  endtask

  // a track in the next window, source -1 for an ordinary one
  task automatic send(input track_t track, input int source);
    while (!window_now()) next_cycle();
    in_valid = 1'b1;
    in_data = track;
    offer_source = source;
    next_cycle();
  endtask

  task automatic send_ordinary(input int count);
    repeat (count) send(ordinary_track(), -1);
  endtask

  task automatic drain();
    int waited = 0;
    while (flights.size() > 0) begin
      next_cycle();
      if (++waited > 200) begin
        fail("tracks still in flight after 200 cycles");
        return;
      end
    end
    cycles(2);
  endtask

  task automatic progress(input string message);
    $display("negative_variance: %0s, %0d records checked", message, records_checked);
  endtask

  // the generated files

  task automatic read_files();
    string names [2] = '{"negative_tables.hex", "negative_tracks.hex"};
    foreach (names[i]) begin
      int handle = $fopen({eco_dir, names[i]}, "r");
      if (handle == 0) begin
        fail({"cannot open ", eco_dir, names[i]});
        finish();
      end
      $fclose(handle);
    end
    foreach (track_lines[i]) track_lines[i] = '0;
    foreach (table_lines[i]) table_lines[i] = '0;
    $readmemh({eco_dir, "negative_tables.hex"}, table_lines);
    $readmemh({eco_dir, "negative_tracks.hex"}, track_lines);

    // the list ends at the first line without a negative term
    for (int i = 0; i < MAX_DIRECTED && track_lines[i][347:344] != 4'h0; i++) begin
      directed_t entry;
      entry.table_number = int'(track_lines[i][351:348]);
      entry.kind = int'(track_lines[i][347:344]);
      entry.status_before = track_lines[i][341:336];
      entry.track = track_lines[i][335:0];
      directed.push_back(entry);
      class_listed[class_of(entry.kind, entry.status_before)]++;
    end
    if (directed.size() == 0) begin
      fail({"no directed track in ", eco_dir, "negative_tracks.hex"});
      finish();
    end
    $display("negative_variance: %0d directed tracks in %0d tables", directed.size(), TABLES);
  endtask

  // Load a table through the table port and hold its directed tracks to the
  // reference: the same negative term and status bits 0 to 4.
  task automatic load_table(input int number);
    phase = $sformatf("table %0d", number);
    for (int a = 0; a < 128; a++) write_word(a, table_lines[number * 128 + a]);
    foreach (directed[i])
      if (directed[i].table_number == number) begin
        record_t record = reference(directed[i].track, image);
        if (negative_kind(record) != directed[i].kind || record[142:138] !== directed[i].status_before[4:0])
          fail($sformatf("directed track %0d, tag %h: the reference gives %0s and status %h, the file %0d and %h", i,
                         directed[i].track[335:320], variance_text(record), record[143:138], directed[i].kind,
                         directed[i].status_before));
      end
    progress($sformatf("table %0d loaded", number));
  endtask

  function automatic index_queue_t table_tracks(input int number);
    index_queue_t indices;
    foreach (directed[i])
      if (directed[i].table_number == number) indices.push_back(i);
    return indices;
  endfunction

  // Every directed track among ordinary ones, then all of them back to back,
  // a track in every window.
  task automatic run_traffic(input int number);
    index_queue_t indices = table_tracks(number);
    phase = $sformatf("table %0d mid-traffic", number);
    indices.shuffle();
    send_ordinary(2);
    foreach (indices[n]) begin
      send(directed[indices[n]].track, indices[n]);
      send_ordinary($urandom_range(3, 1));
    end
    progress($sformatf("table %0d, %0d directed tracks among ordinary ones", number, indices.size()));

    indices.shuffle();
    foreach (indices[n]) send(directed[indices[n]].track, indices[n]);
    send_ordinary(2);
    drain();
    progress($sformatf("table %0d, %0d directed tracks back to back", number, indices.size()));
  endtask

  // Reset in mid-traffic, with a directed track taken in the first window
  // after each release. The first-window tracks are ones whose mask is not
  // empty before the change, so that the change shows in their records.
  task automatic run_resets(input int number);
    index_queue_t indices = table_tracks(number);
    index_queue_t shown;
    foreach (indices[n])
      if (!directed[indices[n]].status_before[5]) shown.push_back(indices[n]);
    if (shown.size() == 0) shown = indices;

    for (int episode = 0; episode < $size(RESET_LENGTHS); episode++) begin
      int first = shown[episode * shown.size() / $size(RESET_LENGTHS)];
      int lead_windows = $urandom_range(LT / II + 3, 1);
      int dropped_before = dropped;
      phase = $sformatf("table %0d reset %0d", number, episode);

      // traffic that the reset cuts
      repeat (lead_windows) begin
        if ($urandom_range(2) == 0) begin
          int pick = indices[$urandom_range(indices.size() - 1)];
          send(directed[pick].track, pick);
        end else begin
          send_ordinary(1);
        end
      end
      cycles($urandom_range(II - 1));

      // tracks offered during the reset are ignored
      rst_n = 1'b0;
      repeat (RESET_LENGTHS[episode]) begin
        in_valid = 1'($urandom);
        in_data = directed[indices[$urandom_range(indices.size() - 1)]].track;
        next_cycle();
        rst_n = 1'b0;
      end

      // a directed track in the first cycle after the release
      rst_n = 1'b1;
      in_valid = 1'b1;
      in_data = directed[first].track;
      offer_source = first;
      next_cycle();
      episodes++;

      // full rate until its record is out
      send_ordinary(LT / II + 1);
      progress($sformatf("table %0d, reset %0d, %0d cycles low, tag %h in the first window, %0d tracks dropped", number,
                         episode, RESET_LENGTHS[episode], directed[first].track[335:320], dropped - dropped_before));
    end
    drain();
  endtask

  // coverage of the classes and of every directed track
  task automatic report();
    int reached = 0;
    int listed = 0;
    phase = "end";
    for (int c = 0; c < CLASSES; c++) begin
      if (class_listed[c] == 0) begin
        $display("negative_variance: class %0s: no directed track", class_text(c));
        continue;
      end
      listed++;
      if (class_mid_traffic[c] > 0) reached++;
      else fail($sformatf("class %0s: no record checked in traffic", class_text(c)));
      $display("negative_variance: class %0s: %0d directed tracks, %0d records in traffic, %0d in a first window",
               class_text(c), class_listed[c], class_mid_traffic[c], class_after_reset[c]);
    end
    foreach (directed[i])
      if (directed_checked[i] == 0)
        fail($sformatf("no record checked of directed track %0d, tag %h", i, directed[i].track[335:320]));
    if (first_window_checked != episodes)
      fail($sformatf("%0d of %0d first-window tracks checked", first_window_checked, episodes));
    if (records_checked + dropped + missing != taken || flights.size() != 0)
      fail($sformatf("%0d tracks taken, but %0d records checked, %0d dropped, %0d missing and %0d in flight", taken,
                     records_checked, dropped, missing, flights.size()));
    $display("negative_variance: %0d of %0d listed classes checked in traffic, %0d first-window tracks checked",
             reached, listed, first_window_checked);
    $display("negative_variance: %0d ordinary tracks with a negative variance", ordinary_negative);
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
    foreach (image[a]) image[a] = '0;
    foreach (directed_checked[i]) directed_checked[i] = 0;
    for (int c = 0; c < CLASSES; c++) begin
      class_listed[c] = 0;
      class_mid_traffic[c] = 0;
      class_after_reset[c] = 0;
    end
    void'($value$plusargs("eco_dir=%s", eco_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    $display("negative_variance: MULTIPLIERS %0d, II %0d, LT %0d, seed %0d, clock %0.3f ns", MULTIPLIERS, II, LT, seed,
             period_ns);
    read_files();

    // reset, then each table in turn
    repeat (12) next_cycle();
    rst_n = 1'b1;
    for (int number = 0; number < TABLES; number++) begin
      load_table(number);
      run_traffic(number);
      run_resets(number);
    end
    report();
    finish();
  end

endmodule
