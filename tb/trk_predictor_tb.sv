// Predictor unit testbench

`timescale 1ns / 1ps

module trk_predictor_tb;

  localparam int N_LANES = 3;
  localparam int LOAD_EDGES = 8;
  localparam int STALL_LIMIT = 4000;
  localparam int ERROR_LIMIT = 20;
  localparam int RUN_MAX = 160;
  localparam int COMMIT_GAP_MAX = 120;
  localparam real RATE_LSB_HZ_PER_S = 80.0e6 * 80.0e6 / 2.0 ** 60;

  typedef enum int {
    LANE_IDLE,
    LANE_LOADING,
    LANE_RUNNING,
    LANE_PRESENTING,
    LANE_WRITING
  } lane_state_t;

  typedef enum int {
    READ_NONE,
    READ_COMMIT,
    READ_WRITEBACK,
    READ_SCAN
  } read_kind_t;

  typedef struct {
    int           group;
    int           number;
    int           lane;
    logic [7:0]   track;
    logic [15:0]  burst_len;
    logic [13:0]  thresh;
    logic         cancel;
    logic         pps_seen;
    logic [15:0]  pps_count;
    logic [31:0]  pps_time;
    logic [191:0] state;
    logic [95:0]  history;
    logic [59:0]  res_freq;
    logic [15:0]  res_phase;
    logic [13:0]  peak_mag;
    logic [15:0]  peak_index;
    logic [59:0]  load_freq;
    logic [23:0]  load_rate;
    logic [15:0]  load_phase;
    logic [15:0]  load_start;
    logic [191:0] write_state;
    logic [95:0]  write_history;
    logic [127:0] record;
    int           kept;
    logic [23:0]  rate;
  } vector_t;

  // Design under test
  logic                     clk = 1'b0;
  logic                     rst_core_n = 1'b0;
  logic [15:0]              cfg_burst_len = '0;
  logic [13:0]              cfg_sync_thresh = '0;
  logic                     pps_seen = 1'b0;
  logic [15:0]              pps_count = '0;
  logic [31:0]              pps_time = '0;
  logic                     commit_valid = 1'b0;
  logic [2:0]               commit_lane = '0;
  logic [N_LANES-1:0][7:0]  slot_owner = '0;
  logic [N_LANES-1:0]       slot_cancel = '0;
  logic                     state_read_writeback = 1'b0;
  logic [191:0]             state_read_data = '0;
  logic [95:0]              history_read_data = '0;
  logic [N_LANES-1:0]       load_valid;
  logic [59:0]              load_freq;
  logic [23:0]              load_rate;
  logic [15:0]              load_phase;
  logic [15:0]              load_start;
  logic [N_LANES-1:0]       res_valid = '0;
  logic [N_LANES-1:0][59:0] res_freq = '0;
  logic [N_LANES-1:0][15:0] res_phase = '0;
  logic [N_LANES-1:0][13:0] res_peak_mag = '0;
  logic [N_LANES-1:0][15:0] res_peak_index = '0;
  logic [N_LANES-1:0]       res_ready;
  logic                     writeback_read_request;
  logic                     writeback_write_request;
  logic [7:0]               writeback_track;
  logic [191:0]             writeback_state_data;
  logic [95:0]              writeback_history_data;
  logic                     writeback_grant;
  logic [N_LANES-1:0]       writeback_done;
  logic                     record_valid;
  logic [127:0]             record_data;

  trk_predictor #(
    .N_LANES (N_LANES)
  ) dut (
    .clk                     (clk),
    .scan_en                 (1'b0),
    .rst_core_n              (rst_core_n),
    .rst_check_n             (rst_core_n),
    .sample_reset            (1'b0),
    .cfg_burst_len           (cfg_burst_len),
    .cfg_sync_thresh         (cfg_sync_thresh),
    .pps_seen                (pps_seen),
    .pps_count               (pps_count),
    .pps_time                (pps_time),
    .commit_valid            (commit_valid),
    .commit_lane             (commit_lane),
    .slot_owner              (slot_owner),
    .slot_cancel             (slot_cancel),
    .state_read_writeback    (state_read_writeback),
    .state_read_data         (state_read_data),
    .history_read_data       (history_read_data),
    .load_valid              (load_valid),
    .load_freq               (load_freq),
    .load_rate               (load_rate),
    .load_phase              (load_phase),
    .load_start              (load_start),
    .res_valid               (res_valid),
    .res_freq                (res_freq),
    .res_phase               (res_phase),
    .res_peak_mag            (res_peak_mag),
    .res_peak_index          (res_peak_index),
    .res_ready               (res_ready),
    .writeback_read_request  (writeback_read_request),
    .writeback_write_request (writeback_write_request),
    .writeback_track         (writeback_track),
    .writeback_state_data    (writeback_state_data),
    .writeback_history_data  (writeback_history_data),
    .writeback_grant         (writeback_grant),
    .writeback_done          (writeback_done),
    .record_valid            (record_valid),
    .record_data             (record_data)
  );

  // Core clock, 133 MHz
  always #3.759 clk = ~clk;

  // The slot-start read blocks the write-back, as in the track table
  assign writeback_grant = (writeback_read_request || writeback_write_request) && !commit_valid;

  // Vectors
  vector_t vectors[$];
  string   group_names[$];
  int      group_sizes[$];
  int      group_done[$];
  int      group_kept[$];

  // Bench state
  bit          running = 1'b0;
  bit          verbose = 1'b0;
  int          report_fd = 0;
  longint      cycle = 0;
  longint      last_progress = 0;
  logic [31:0] random_state = 32'h2545f491;
  int          error_count = 0;
  string       first_error = "";
  int          loads_compared = 0;
  int          writebacks_compared = 0;
  int          next_vector = 0;
  int          commit_vector = 0;
  int          commit_gap = 0;

  lane_state_t lane_state [N_LANES];
  int          lane_vector [N_LANES];
  longint      lane_due [N_LANES];
  int          lane_timer [N_LANES];
  int          lane_cancel_timer [N_LANES];

  read_kind_t  read_kind = READ_NONE;
  int          read_vector = 0;
  bit          writeback_busy = 1'b0;
  int          writeback_lane = 0;
  int          writeback_vector = 0;
  longint      writeback_start = 0;
  logic [N_LANES-1:0] ready_expected = '0;
  bit          write_seen = 1'b0;

  int          results_together = 0;
  int          loads_during_writeback = 0;
  int          reads_held = 0;
  int          writes_held = 0;
  int          cancels_seen = 0;
  int          writeback_cycles_min = 1 << 30;
  int          writeback_cycles_max = 0;

  // Values driven at the next edge
  logic                     next_commit_valid;
  logic [2:0]               next_commit_lane;
  logic [N_LANES-1:0][7:0]  next_slot_owner;
  logic [N_LANES-1:0]       next_slot_cancel;
  logic                     next_state_read_writeback;
  logic [191:0]             next_state_read_data;
  logic [95:0]              next_history_read_data;
  logic [N_LANES-1:0]       next_res_valid;
  logic [N_LANES-1:0][59:0] next_res_freq;
  logic [N_LANES-1:0][15:0] next_res_phase;
  logic [N_LANES-1:0][13:0] next_res_peak_mag;
  logic [N_LANES-1:0][15:0] next_res_peak_index;
  logic [15:0]              next_cfg_burst_len;
  logic [13:0]              next_cfg_sync_thresh;
  logic                     next_pps_seen;
  logic [15:0]              next_pps_count;
  logic [31:0]              next_pps_time;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic void say(string text);
    $display("[%0d ns] %s", $time, text);
  endfunction

  function automatic string label(int index);
    vector_t vector = vectors[index];
    return $sformatf("%s step %0d (vector %0d, lane %0d, track %0d)", group_names[vector.group],
                     vector.number, index, vector.lane, vector.track);
  endfunction

  task automatic fail(string text);
    $fatal(1, "BENCH FAIL %s", text);
  endtask

  // Print a mismatch with its step and count it
  function automatic void mismatch(int index, string what, string detail);
    string place = index >= 0 ? label(index) : "no step";
    error_count++;
    if (first_error == "")
      first_error = $sformatf("%s: %s", place, what);
    $display("[%0d ns] MISMATCH %s: %s %s", $time, place, what, detail);
  endfunction

  function automatic void compare(int index, string what, logic [63:0] expected, logic [63:0] got);
    if (got !== expected)
      mismatch(index, what, $sformatf("expected 0x%0h, got 0x%0h", expected, got));
  endfunction

  // Read the vector file
  task automatic read_vectors(string path);
    int           fd;
    string        line;
    int           line_number;
    int           fields;
    int           total;
    int           index;
    int           count;
    string        name;
    bit           ended;
    vector_t      vector;
    int           group;
    int           number;
    int           lane;
    logic [7:0]   track;
    logic [15:0]  burst_len;
    logic [13:0]  thresh;
    int           cancel;
    int           seen;
    logic [15:0]  pps_number;
    logic [31:0]  pps_at;
    logic [191:0] state;
    logic [95:0]  history;
    logic [59:0]  freq;
    logic [15:0]  phase;
    logic [13:0]  peak_mag;
    logic [15:0]  peak_index;
    logic [59:0]  predicted;
    logic [23:0]  rate;
    logic [15:0]  load_phase_word;
    logic [15:0]  start;
    logic [191:0] write_state;
    logic [95:0]  write_history;
    logic [127:0] record;
    int           kept;
    logic [23:0]  fitted;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    line_number = 0;
    total = -1;
    ended = 1'b0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (ended)
        fail($sformatf("%s:%0d: line after the end line", path, line_number));
      if (line[0] == "G") begin
        if ($sscanf(line, "G %d %d %s", index, count, name) != 3 || index != group_names.size() || count < 1)
          fail($sformatf("%s:%0d: bad group line: %s", path, line_number, line));
        group_names.push_back(name);
        group_sizes.push_back(count);
        group_done.push_back(0);
        for (int kept_count = 0; kept_count < 4; kept_count++)
          group_kept.push_back(0);
      end else if (line[0] == "V") begin
        fields = $sscanf(line, "V %d %d %d %h %h %h %d %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %d %h",
                         group, number, lane, track, burst_len, thresh, cancel, seen, pps_number, pps_at,
                         state, history, freq, phase, peak_mag, peak_index, predicted, rate,
                         load_phase_word, start, write_state, write_history, record, kept, fitted);
        if (fields != 25 || group < 0 || group >= group_names.size() || lane < 0 || lane >= N_LANES
            || kept < 0 || kept > 3 || cancel < 0 || cancel > 1 || seen < 0 || seen > 1)
          fail($sformatf("%s:%0d: bad vector line (%0d fields): %s", path, line_number, fields, line));
        if ($isunknown({track, burst_len, thresh, pps_number, pps_at, state, history, freq, phase, peak_mag,
                        peak_index, predicted, rate, load_phase_word, start, write_state, write_history,
                        record, fitted}))
          fail($sformatf("%s:%0d: x or z digits in a vector: %s", path, line_number, line));
        vector.group = group;
        vector.number = number;
        vector.lane = lane;
        vector.track = track;
        vector.burst_len = burst_len;
        vector.thresh = thresh;
        vector.cancel = cancel[0];
        vector.pps_seen = seen[0];
        vector.pps_count = pps_number;
        vector.pps_time = pps_at;
        vector.state = state;
        vector.history = history;
        vector.res_freq = freq;
        vector.res_phase = phase;
        vector.peak_mag = peak_mag;
        vector.peak_index = peak_index;
        vector.load_freq = predicted;
        vector.load_rate = rate;
        vector.load_phase = load_phase_word;
        vector.load_start = start;
        vector.write_state = write_state;
        vector.write_history = write_history;
        vector.record = record;
        vector.kept = kept;
        vector.rate = fitted;
        vectors.push_back(vector);
        group_done[group]++;
      end else if (line[0] == "E") begin
        if ($sscanf(line, "E %d", total) != 1)
          fail($sformatf("%s:%0d: bad end line: %s", path, line_number, line));
        ended = 1'b1;
      end else begin
        fail($sformatf("%s:%0d: unknown line: %s", path, line_number, line));
      end
    end
    $fclose(fd);

    // Refuse a short, empty or inconsistent file
    if (!ended)
      fail($sformatf("%s has no end line after %0d vectors, so it is short", path, vectors.size()));
    if (vectors.size() == 0)
      fail($sformatf("%s holds no vectors", path));
    if (total != vectors.size())
      fail($sformatf("%s: end line counts %0d vectors, the file holds %0d", path, total, vectors.size()));
    foreach (group_sizes[index]) begin
      if (group_done[index] != group_sizes[index])
        fail($sformatf("%s: group %s has %0d vectors, its line says %0d", path, group_names[index],
                       group_done[index], group_sizes[index]));
      group_done[index] = 0;
    end
  endtask

  // Check the loads due at this edge
  task automatic check_loads();
    logic [N_LANES-1:0] expected;
    int                 index;

    expected = '0;
    index = -1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane_state[lane] == LANE_LOADING && lane_due[lane] == cycle)
        expected[lane] = 1'b1;
      if ((lane_state[lane] == LANE_LOADING || load_valid[lane] !== 1'b0) && index < 0)
        index = lane_vector[lane];
    end
    if (load_valid !== expected)
      mismatch(index, "load_valid", $sformatf("expected %b, got %b at cycle %0d", expected, load_valid, cycle));

    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!expected[lane])
        continue;
      index = lane_vector[lane];
      compare(index, "load_freq", 64'(vectors[index].load_freq), 64'(load_freq));
      compare(index, "load_rate", 64'(vectors[index].load_rate), 64'(load_rate));
      compare(index, "load_phase", 64'(vectors[index].load_phase), 64'(load_phase));
      compare(index, "load_start", 64'(vectors[index].load_start), 64'(load_start));
      if (verbose)
        say($sformatf("load %s: F 0x%015h", label(index), load_freq));
      loads_compared++;
      last_progress = cycle;
      lane_state[lane] = LANE_RUNNING;
      lane_timer[lane] = random_below(4) == 0 ? 0 : random_below(RUN_MAX);
    end
  endtask

  // Answer the table requests as the track table does
  task automatic serve_table();
    vector_t vector;

    // Register the read data at the pins, one edge after the read
    next_state_read_writeback = 1'b0;
    case (read_kind)
      READ_COMMIT: begin
        next_state_read_data = vectors[read_vector].state;
      end
      READ_WRITEBACK: begin
        next_state_read_data = vectors[read_vector].state;
        next_history_read_data = vectors[read_vector].history;
        next_state_read_writeback = 1'b1;
      end
      READ_SCAN: begin
        next_state_read_data = {random32(), random32(), random32(), random32(), random32(), random32()};
      end
      default: begin
      end
    endcase

    // Take this cycle's read or write by priority
    read_kind = READ_NONE;
    if (writeback_read_request && writeback_write_request)
      mismatch(writeback_busy ? writeback_vector : -1, "table requests", "read and write requested together");
    if ((writeback_read_request || writeback_write_request) && !writeback_busy)
      mismatch(-1, "table requests", $sformatf("request with no result taken at cycle %0d", cycle));

    if (commit_valid) begin
      read_kind = READ_COMMIT;
      read_vector = commit_vector;
      if (writeback_read_request)
        reads_held++;
      if (writeback_write_request)
        writes_held++;
    end else if (writeback_read_request && writeback_busy) begin
      vector = vectors[writeback_vector];
      read_kind = READ_WRITEBACK;
      read_vector = writeback_vector;
      compare(writeback_vector, "writeback_track at the read", 64'(vector.track), 64'(writeback_track));
    end else if (writeback_write_request && writeback_busy) begin
      vector = vectors[writeback_vector];
      write_seen = 1'b1;
      if (vector.cancel)
        mismatch(writeback_vector, "cancelled write-back", "written to the table");
      check_write(writeback_vector);
    end else if (random_below(3) == 0) begin
      read_kind = READ_SCAN;
    end
  endtask

  // Compare the written state and history field by field
  task automatic check_write(int index);
    vector_t vector = vectors[index];

    compare(index, "writeback_track", 64'(vector.track), 64'(writeback_track));
    compare(index, "write-back F", 64'(vector.write_state[59:0]), 64'(writeback_state_data[59:0]));
    compare(index, "write-back points", 64'(vector.write_state[62:60]), 64'(writeback_state_data[62:60]));
    compare(index, "write-back sync_ok", 64'(vector.write_state[63]), 64'(writeback_state_data[63]));
    compare(index, "write-back R", 64'(vector.write_state[87:64]), 64'(writeback_state_data[87:64]));
    compare(index, "write-back interval", 64'(vector.write_state[111:88]), 64'(writeback_state_data[111:88]));
    compare(index, "write-back phase", 64'(vector.write_state[127:112]), 64'(writeback_state_data[127:112]));
    compare(index, "write-back last", 64'(vector.write_state[159:128]), 64'(writeback_state_data[159:128]));
    compare(index, "write-back next", 64'(vector.write_state[191:160]), 64'(writeback_state_data[191:160]));
    for (int entry = 0; entry < 3; entry++) begin
      compare(index, $sformatf("write-back history e%0d.a", entry),
              64'(vector.write_history[32 * entry + 14 +: 18]), 64'(writeback_history_data[32 * entry + 14 +: 18]));
      compare(index, $sformatf("write-back history e%0d.b", entry),
              64'(vector.write_history[32 * entry +: 14]), 64'(writeback_history_data[32 * entry +: 14]));
    end
  endtask

  // Compare the record and free the lane
  task automatic check_record();
    vector_t     vector;
    int          index;
    int          kept;
    logic [23:0] rate;
    int          cycles;
    int          group;

    if (writeback_done !== (record_valid ? N_LANES'(1) << writeback_lane : '0))
      mismatch(writeback_busy ? writeback_vector : -1, "writeback_done",
               $sformatf("got %b with record_valid %b", writeback_done, record_valid));
    if (record_valid !== 1'b1)
      return;
    if (!writeback_busy) begin
      mismatch(-1, "record_valid", "record with no result taken");
      return;
    end

    index = writeback_vector;
    vector = vectors[index];
    if (!vector.cancel && !(writeback_write_request && writeback_grant))
      mismatch(index, "record_valid", "record without the table write");
    if (!vector.cancel && !write_seen)
      mismatch(index, "write-back", "no table write");
    compare(index, "record track", 64'(vector.record[127:120]), 64'(record_data[127:120]));
    compare(index, "record lane", 64'(vector.record[119:117]), 64'(record_data[119:117]));
    compare(index, "record sync_ok", 64'(vector.record[116]), 64'(record_data[116]));
    compare(index, "record cancelled", 64'(vector.record[115]), 64'(record_data[115]));
    compare(index, "record 1PPS seen", 64'(vector.record[114]), 64'(record_data[114]));
    compare(index, "record bits 113:112", 64'(vector.record[113:112]), 64'(record_data[113:112]));
    compare(index, "record 1PPS count", 64'(vector.record[111:96]), 64'(record_data[111:96]));
    compare(index, "record start offset", 64'(vector.record[95:64]), 64'(record_data[95:64]));
    compare(index, "record frequency", 64'(vector.record[63:32]), 64'(record_data[63:32]));
    compare(index, "record bits 31:30", 64'(vector.record[31:30]), 64'(record_data[31:30]));
    compare(index, "record peak magnitude", 64'(vector.record[29:16]), 64'(record_data[29:16]));
    compare(index, "record peak index", 64'(vector.record[15:0]), 64'(record_data[15:0]));

    // Report the step
    cycles = int'(cycle - writeback_start);
    if (cycles < writeback_cycles_min)
      writeback_cycles_min = cycles;
    if (cycles > writeback_cycles_max)
      writeback_cycles_max = cycles;
    kept = int'(writeback_state_data[62:60]) - 1;
    rate = writeback_state_data[87:64];
    if (vector.cancel) begin
      cancels_seen++;
      kept = 0;
      rate = vector.rate;
    end
    group = vector.group;
    group_kept[4 * group + (vector.kept & 3)]++;
    if (report_fd != 0)
      $fdisplay(report_fd, "%s %0d lane %0d track %0d cancelled %0d kept %0d rate %0d expected %0d %0d cycles",
                group_names[group], vector.number, vector.lane, vector.track, vector.cancel, kept,
                $signed(rate), $signed(vector.rate), cycles);
    if (verbose || group_sizes[group] <= 8)
      say($sformatf("%s step %0d: lane %0d, %skept %0d, rate %0d (%.2f Hz/s), written after %0d cycles",
                    group_names[group], vector.number, vector.lane, vector.cancel ? "cancelled, " : "",
                    kept, $signed(rate), $itor($signed(rate)) * RATE_LSB_HZ_PER_S, cycles));

    writebacks_compared++;
    group_done[group]++;
    if (group_done[group] == group_sizes[group] && group_sizes[group] > 8)
      say($sformatf("%s done: %0d write-backs, kept 0/1/2/3 entries %0d/%0d/%0d/%0d, %0d loads and %0d write-backs so far",
                    group_names[group], group_sizes[group], group_kept[4 * group], group_kept[4 * group + 1],
                    group_kept[4 * group + 2], group_kept[4 * group + 3], loads_compared, writebacks_compared));

    lane_state[writeback_lane] = LANE_IDLE;
    writeback_busy = 1'b0;
    last_progress = cycle;
  endtask

  // Take the lowest lane with a result, as the predictor must
  task automatic follow_results();
    int lowest;
    int waiting;

    if (res_ready !== ready_expected)
      mismatch(writeback_busy ? writeback_vector : -1, "res_ready",
               $sformatf("expected %b, got %b at cycle %0d", ready_expected, res_ready, cycle));
    ready_expected = '0;
    if (writeback_busy || res_valid == '0)
      return;
    lowest = -1;
    waiting = 0;
    for (int lane = N_LANES - 1; lane >= 0; lane--) begin
      if (res_valid[lane]) begin
        lowest = lane;
        waiting++;
      end
    end
    if (waiting >= 2)
      results_together++;
    ready_expected[lowest] = 1'b1;
    writeback_busy = 1'b1;
    writeback_lane = lowest;
    writeback_vector = lane_vector[lowest];
    writeback_start = cycle;
    write_seen = 1'b0;
    next_pps_seen = vectors[writeback_vector].pps_seen;
    next_pps_count = vectors[writeback_vector].pps_count;
    next_pps_time = vectors[writeback_vector].pps_time;
  endtask

  // Step the lanes through their bursts
  task automatic step_lanes();
    vector_t vector;

    for (int lane = 0; lane < N_LANES; lane++) begin
      vector = vectors[lane_vector[lane]];

      // Raise the cancel while the track is in flight, never during the table write
      if (lane_state[lane] != LANE_IDLE && lane_cancel_timer[lane] > 0) begin
        lane_cancel_timer[lane]--;
        if (lane_cancel_timer[lane] == 0) begin
          if (writeback_write_request && writeback_busy && writeback_lane == lane)
            fail($sformatf("%s: the cancel came too late for the stimulus", label(lane_vector[lane])));
          next_slot_cancel[lane] = 1'b1;
        end
      end

      case (lane_state[lane])
        LANE_RUNNING: begin
          if (lane_timer[lane] == 0) begin
            lane_state[lane] = LANE_PRESENTING;
            next_res_valid[lane] = 1'b1;
            next_res_freq[lane] = vector.res_freq;
            next_res_phase[lane] = vector.res_phase;
            next_res_peak_mag[lane] = vector.peak_mag;
            next_res_peak_index[lane] = vector.peak_index;
          end else begin
            lane_timer[lane]--;
          end
        end
        LANE_PRESENTING: begin
          if (res_ready[lane] === 1'b1) begin
            lane_state[lane] = LANE_WRITING;
            next_res_valid[lane] = 1'b0;
            next_res_freq[lane] = {random32(), random32()};
            next_res_phase[lane] = random32();
            next_res_peak_mag[lane] = random32();
            next_res_peak_index[lane] = random32();
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  // Commit the next vector's slot start when its lane is free
  task automatic start_slot();
    vector_t vector;
    bit      owned;

    next_commit_valid = 1'b0;
    if (next_vector >= vectors.size())
      return;
    vector = vectors[next_vector];
    if (lane_state[vector.lane] != LANE_IDLE)
      return;

    // Keep a track in flight once, as the scheduler does
    owned = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++)
      if (lane_state[lane] != LANE_IDLE && slot_owner[lane] == vector.track)
        owned = 1'b1;
    if (owned)
      return;

    // Count the gap from the cycle in which the slot could start
    if (commit_gap > 0) begin
      commit_gap--;
      return;
    end

    next_commit_valid = 1'b1;
    next_commit_lane = 3'(vector.lane);
    next_slot_owner[vector.lane] = vector.track;
    next_slot_cancel[vector.lane] = 1'b0;
    commit_vector = next_vector;
    lane_state[vector.lane] = LANE_LOADING;
    lane_vector[vector.lane] = next_vector;
    lane_due[vector.lane] = cycle + LOAD_EDGES;
    lane_cancel_timer[vector.lane] = vector.cancel ? 1 + random_below(60) : 0;
    if (writeback_busy)
      loads_during_writeback++;
    next_vector++;

    // Aim some commits at the table write of the write-back that follows a freed lane
    case (random_below(8))
      0, 1:    commit_gap = random_below(COMMIT_GAP_MAX);
      2:       commit_gap = 84 + random_below(12);
      default: commit_gap = 0;
    endcase
  endtask

  // Burst length taken at the load, threshold at the result
  task automatic drive_configuration();
    int lowest;

    next_cfg_burst_len = random32();
    for (int lane = 0; lane < N_LANES; lane++)
      if (lane_state[lane] == LANE_LOADING && lane_due[lane] == cycle + 1)
        next_cfg_burst_len = vectors[lane_vector[lane]].burst_len;

    next_cfg_sync_thresh = random32();
    lowest = -1;
    for (int lane = N_LANES - 1; lane >= 0; lane--)
      if (next_res_valid[lane])
        lowest = lane;
    if (!writeback_busy && lowest >= 0)
      next_cfg_sync_thresh = vectors[lane_vector[lowest]].thresh;

    if (!writeback_busy) begin
      next_pps_seen = random32();
      next_pps_count = random32();
      next_pps_time = random32();
    end
  endtask

  // One core clock edge of the bench
  task automatic step_cycle();
    cycle++;
    next_slot_owner = slot_owner;
    next_slot_cancel = slot_cancel;
    next_state_read_data = state_read_data;
    next_history_read_data = history_read_data;
    next_res_valid = res_valid;
    next_res_freq = res_freq;
    next_res_phase = res_phase;
    next_res_peak_mag = res_peak_mag;
    next_res_peak_index = res_peak_index;
    next_pps_seen = pps_seen;
    next_pps_count = pps_count;
    next_pps_time = pps_time;
    next_commit_lane = commit_lane;

    check_loads();
    follow_results();
    serve_table();
    check_record();
    step_lanes();
    start_slot();
    drive_configuration();

    commit_valid <= next_commit_valid;
    commit_lane <= next_commit_lane;
    slot_owner <= next_slot_owner;
    slot_cancel <= next_slot_cancel;
    state_read_writeback <= next_state_read_writeback;
    state_read_data <= next_state_read_data;
    history_read_data <= next_history_read_data;
    res_valid <= next_res_valid;
    res_freq <= next_res_freq;
    res_phase <= next_res_phase;
    res_peak_mag <= next_res_peak_mag;
    res_peak_index <= next_res_peak_index;
    cfg_burst_len <= next_cfg_burst_len;
    cfg_sync_thresh <= next_cfg_sync_thresh;
    pps_seen <= next_pps_seen;
    pps_count <= next_pps_count;
    pps_time <= next_pps_time;

    if (error_count >= ERROR_LIMIT)
      finish_run();
    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("time-out: no load or write-back for %0d cycles, %0d of %0d vectors committed, %0d mismatches%s",
                     STALL_LIMIT, next_vector, vectors.size(), error_count,
                     first_error == "" ? "" : {", first at ", first_error}));
    if (next_vector >= vectors.size() && writebacks_compared == vectors.size())
      finish_run();
  endtask

  always @(posedge clk) begin
    if (running)
      step_cycle();
  end

  // Require that the stimulus reached every case of the ports
  task automatic finish_run();
    running = 1'b0;
    if (report_fd != 0)
      $fclose(report_fd);
    say($sformatf("write-back from result to table write: %0d to %0d cycles", writeback_cycles_min,
                  writeback_cycles_max));
    say($sformatf("results of two or more lanes at once %0d, loads during a write-back %0d, table reads held by a load %0d, writes held %0d, cancelled %0d",
                  results_together, loads_during_writeback, reads_held, writes_held, cancels_seen));
    say($sformatf("compared %0d loads and %0d write-backs", loads_compared, writebacks_compared));
    if (error_count > 0)
      fail($sformatf("%0d mismatches, first at %s", error_count, first_error));
    if (loads_compared != vectors.size() || writebacks_compared != vectors.size())
      fail($sformatf("only %0d loads and %0d write-backs of %0d vectors compared", loads_compared,
                     writebacks_compared, vectors.size()));
    if (results_together == 0 || loads_during_writeback == 0 || reads_held == 0 || writes_held == 0)
      fail($sformatf("the stimulus missed a case of the ports (results together %0d, loads during a write-back %0d, reads held %0d, writes held %0d)",
                     results_together, loads_during_writeback, reads_held, writes_held));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string path;
    string report_path;
    int    seed;

    if (!$value$plusargs("vectors=%s", path))
      fail("no +vectors=FILE given");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == '0)
      random_state = 32'h1;
    verbose = $test$plusargs("verbose");
    read_vectors(path);
    say($sformatf("read %0d vectors in %0d groups from %s", vectors.size(), group_names.size(), path));
    if ($value$plusargs("report=%s", report_path)) begin
      report_fd = $fopen(report_path, "w");
      if (report_fd == 0)
        fail($sformatf("cannot write %s", report_path));
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_state[lane] = LANE_IDLE;
      lane_vector[lane] = 0;
      lane_due[lane] = 0;
      lane_timer[lane] = 0;
      lane_cancel_timer[lane] = 0;
    end

    // Reset, then start at an edge
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk);
    last_progress = cycle;
    running = 1'b1;
  end

endmodule
