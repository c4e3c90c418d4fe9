// Scheduler unit testbench

`timescale 1ns / 1ps

module trk_scheduler_tb;

  localparam int N_LANES = 3;
  localparam real CLK_PERIOD = 7.518;
  localparam int ROUND_CYCLES_MAX = 2000;
  localparam int PARK_CYCLES_MAX = 600;
  localparam int LATE_WAIT_MAX = 4;
  localparam int PROGRESS_ROUNDS = 1000;
  localparam int NO_VISIT = -1;
  localparam int MISMATCH_MAX = 1000;
  localparam bit [3:0] CMD_READ = 4'h1;
  localparam bit [3:0] CMD_WRITE = 4'h2;
  localparam bit [3:0] CMD_SET = 4'h4;
  localparam bit [3:0] CMD_CLEAR = 4'h8;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Bench-driven inputs
  logic                       rst_core_n = 1'b0;
  logic                       sample_reset = 1'b0;
  logic                       cfg_sched_en = 1'b0;
  logic [31:0]                now = '0;
  logic                       host_cmd_valid = 1'b0;
  logic [3:0]                 host_cmd = '0;
  logic [7:0]                 host_track = '0;
  logic [191:0]               host_write_data = '0;
  logic [N_LANES-1:0]         res_ready = '0;
  logic [N_LANES-1:0]         writeback_done = '0;
  logic                       scan_hold = 1'b0;
  logic                       writeback_hold = 1'b0;

  // Scheduler and table
  logic                       host_cmd_busy;
  logic                       host_read_done;
  logic [191:0]               host_read_state;
  logic [95:0]                host_read_history;
  logic                       host_refused;
  logic                       host_track_valid;
  logic                       host_track_in_flight;
  logic                       valid_set;
  logic                       valid_clear;
  logic                       host_state_write;
  logic [7:0]                 command_track;
  logic                       scan_read_request;
  logic [7:0]                 scan_read_track;
  logic                       scan_read_grant;
  logic                       state_read_scan;
  logic                       state_read_writeback;
  logic [191:0]               state_read_data;
  logic [95:0]                history_read_data;
  logic                       late_write_request;
  logic [7:0]                 late_write_track;
  logic [63:0]                late_write_data;
  logic                       late_write_grant;
  logic                       writeback_grant;
  logic                       commit_valid;
  logic [7:0]                 commit_track;
  logic [2:0]                 commit_lane;
  logic [N_LANES-1:0]         slot_busy;
  logic [N_LANES-1:0][7:0]    slot_owner;
  logic [N_LANES-1:0]         slot_cancel;
  logic [N_LANES-1:0]         clk_en;
  logic [N_LANES-1:0]         lane_busy;
  logic [2:0]                 missed_count_increment;

  trk_scheduler #(
    .N_LANES (N_LANES)
  ) dut (
    .clk                    (clk),
    .scan_en                (1'b0),
    .rst_core_n             (rst_core_n),
    .rst_check_n            (rst_core_n),
    .sample_reset           (sample_reset),
    .cfg_sched_en           (cfg_sched_en),
    .now                    (now),
    .host_track             (host_track),
    .host_track_valid       (host_track_valid),
    .host_track_in_flight   (host_track_in_flight),
    .valid_set              (valid_set),
    .valid_clear            (valid_clear),
    .host_state_write       (host_state_write),
    .command_track          (command_track),
    .scan_read_request      (scan_read_request),
    .scan_read_track        (scan_read_track),
    .scan_read_grant        (scan_read_grant),
    .state_read_scan        (state_read_scan),
    .state_read_data        (state_read_data),
    .late_write_request     (late_write_request),
    .late_write_track       (late_write_track),
    .late_write_data        (late_write_data),
    .late_write_grant       (late_write_grant),
    .commit_valid           (commit_valid),
    .commit_track           (commit_track),
    .commit_lane            (commit_lane),
    .slot_busy              (slot_busy),
    .slot_owner             (slot_owner),
    .slot_cancel            (slot_cancel),
    .res_ready              (res_ready),
    .writeback_done         (writeback_done),
    .clk_en                 (clk_en),
    .lane_busy              (lane_busy),
    .missed_count_increment (missed_count_increment)
  );

  // The write-back read port holds the scan between rounds. An H line of the
  // vectors raises it for a few cycles within a round to hold off a late write.
  trk_track_table #(
    .N_LANES (N_LANES)
  ) u_track_table (
    .clk                     (clk),
    .scan_en                 (1'b0),
    .rst_core_n              (rst_core_n),
    .host_cmd_valid          (host_cmd_valid),
    .host_cmd                (host_cmd),
    .host_track              (host_track),
    .host_write_data         (host_write_data),
    .host_cmd_busy           (host_cmd_busy),
    .host_read_done          (host_read_done),
    .host_read_state         (host_read_state),
    .host_read_history       (host_read_history),
    .host_refused            (host_refused),
    .valid_set               (valid_set),
    .valid_clear             (valid_clear),
    .host_state_write        (host_state_write),
    .command_track           (command_track),
    .commit_valid            (commit_valid),
    .commit_track            (commit_track),
    .slot_busy               (slot_busy),
    .slot_owner              (slot_owner),
    .scan_read_request       (scan_read_request),
    .scan_read_track         (scan_read_track),
    .scan_read_grant         (scan_read_grant),
    .late_write_request      (late_write_request),
    .late_write_track        (late_write_track),
    .late_write_data         (late_write_data),
    .late_write_grant        (late_write_grant),
    .writeback_read_request  (scan_hold || writeback_hold),
    .writeback_write_request (1'b0),
    .writeback_track         (8'd0),
    .writeback_state_data    (192'd0),
    .writeback_history_data  (96'd0),
    .writeback_grant         (writeback_grant),
    .state_read_scan         (state_read_scan),
    .state_read_writeback    (state_read_writeback),
    .state_read_data         (state_read_data),
    .history_read_data       (history_read_data)
  );

  // Vectors
  int           barrier_track;
  logic [191:0] barrier_words;
  int           round_count;
  int           total_expected[6];
  bit           round_enable[$];
  bit           round_reset[$];
  string        round_segment[$];
  int           round_action_end[$];
  int           round_host_first[$];
  int           round_visit_first[$];
  int           round_visit_count[$];
  int           round_hold_track[$];
  int           round_hold_offset[$];
  int           round_hold_cycles[$];
  byte          action_kind[$];
  int           action_value[$];
  byte          host_kind[$];
  int           host_track_number[$];
  logic [191:0] host_words[$];
  string        host_step[$];
  int           visit_track[$];
  logic [31:0]  visit_now[$];
  byte          visit_code[$];
  int           visit_lane[$];
  logic [63:0]  visit_ts2[$];
  string        visit_step[$];

  // Monitor state
  bit                 checking = 1'b0;
  int                 current_round = 0;
  int                 visit_next = 0;
  int                 visit_end = 0;
  int                 read_stage1 = NO_VISIT;
  int                 read_stage2 = NO_VISIT;
  int                 eval_stage1 = NO_VISIT;
  int                 eval_stage2 = NO_VISIT;
  logic [N_LANES-1:0] expect_busy = '0;
  logic [N_LANES-1:0] expect_running = '0;
  int                 lane_owner[N_LANES];
  int                 late_wait = 0;
  int                 expected_writes[$];
  int                 expected_writes_max = 0;
  bit                 request_reported = 1'b0;
  int                 late_writes = 0;
  int                 compared = 0;
  int                 compared_due = 0;
  int                 compared_late = 0;
  int                 compared_waiting = 0;
  int                 compared_skipped = 0;
  int                 host_reads = 0;
  int                 host_writes = 0;
  int                 commands = 0;
  int                 cycle = 0;
  int                 hold_first = -1;
  int                 hold_last = -1;
  int                 barrier_grant_cycle = -1;
  int                 scan_cycles = 0;
  int                 scan_cycles_min = 0;
  int                 scan_cycles_max = 0;
  int                 mismatches = 0;
  int                 mismatched_evaluations = 0;
  int                 mismatched_writes = 0;
  int                 mismatched_reads = 0;
  int                 round_mismatches = 0;
  string              first_mismatch = "";

  task automatic fail(input string message);
    $display("compared %0d evaluations (%0d due, %0d late, %0d waiting, %0d skipped) and %0d late writes, %0d mismatches before the failure",
             compared, compared_due, compared_late, compared_waiting, compared_skipped, late_writes, mismatches);
    $display("BENCH FAIL %s", message);
    $fatal(1, "scheduler unit bench failed");
  endtask

  // Report a departure from the model and go on
  task automatic mismatch(input string step, input string where, input string message);
    if (first_mismatch == "")
      first_mismatch = step;
    mismatches++;
    round_mismatches++;
    $display("MISMATCH %s: %s", where, message);
    if (mismatches >= MISMATCH_MAX)
      fail($sformatf("stopped after %0d mismatches, first at %s", mismatches, first_mismatch));
  endtask

  function automatic string describe(input int visit);
    return $sformatf("%s (round %0d, track %0d, now %08x)", visit_step[visit], current_round,
                     visit_track[visit], visit_now[visit]);
  endfunction

  // Find the latest visit of a track in this round
  function automatic int latest_visit(input int track);
    for (int visit = visit_next - 1; visit >= round_visit_first[current_round]; visit--) begin
      if (visit_track[visit] == track)
        return visit;
    end
    return NO_VISIT;
  endfunction

  // Report a late write that departs from the model
  task automatic write_mismatch(input int visit, input string message);
    mismatched_writes++;
    if (visit == NO_VISIT)
      mismatch($sformatf("%s/late_write", round_segment[current_round]), $sformatf("round %0d", current_round),
               message);
    else
      mismatch(visit_step[visit], describe(visit), message);
  endtask

  // Read the vector file
  task automatic read_vectors(input string path);
    int    fd;
    int    line_number;
    int    fields;
    int    value;
    int    lanes;
    int    round_number;
    int    enable;
    int    reset;
    int    count;
    int    lane;
    bit    ended;
    string line;
    string kind;
    string code;
    string step;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [31:0] time_value;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open vector file '%s'", path));
    line_number = 0;
    ended = 1'b0;
    barrier_track = -1;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (ended)
        fail($sformatf("%s line %0d: text after the end line", path, line_number));
      fields = $sscanf(line, "%s", kind);
      if (kind != "B" && barrier_track < 0)
        fail($sformatf("%s line %0d: no barrier line first", path, line_number));
      if (kind != "B" && kind != "F" && kind != "G" && kind != "C" && kind != "S" && kind != "R"
          && kind != "E" && round_visit_first.size() == 0)
        fail($sformatf("%s line %0d: '%s' before the first round", path, line_number, kind));
      case (kind)
        "B": begin
          fields = $sscanf(line, "%s %d %d %h %h %h", kind, barrier_track, lanes, word0, word1, word2);
          if (fields != 6 || lanes != N_LANES || barrier_track < 0 || barrier_track > 255)
            fail($sformatf("%s line %0d: bad barrier line", path, line_number));
          if ($isunknown({word2, word1, word0}))
            fail($sformatf("%s line %0d: bad barrier line", path, line_number));
          barrier_words = {word2, word1, word0};
        end
        "F", "G", "C", "S": begin
          fields = $sscanf(line, "%s %d", kind, value);
          if (fields != 2 || value < 0 || value > 255 || ((kind == "F" || kind == "G") && value >= N_LANES))
            fail($sformatf("%s line %0d: bad boundary line", path, line_number));
          action_kind.push_back(kind[0]);
          action_value.push_back(value);
        end
        "R": begin
          fields = $sscanf(line, "%s %d %d %d %d %s", kind, round_number, enable, reset, count, step);
          if (fields != 6 || round_number != round_visit_first.size() || count < 1)
            fail($sformatf("%s line %0d: bad round line", path, line_number));
          if (round_visit_first.size() > 0 && visit_track.size() - round_visit_first[$] != round_visit_count[$])
            fail($sformatf("%s line %0d: round %0d has %0d visits, not %0d", path, line_number,
                           round_number - 1, visit_track.size() - round_visit_first[$], round_visit_count[$]));
          round_enable.push_back(enable != 0);
          round_reset.push_back(reset != 0);
          round_segment.push_back(step);
          round_action_end.push_back(action_kind.size());
          round_host_first.push_back(host_kind.size());
          round_visit_first.push_back(visit_track.size());
          round_visit_count.push_back(count);
          round_hold_track.push_back(-1);
          round_hold_offset.push_back(0);
          round_hold_cycles.push_back(0);
        end
        "H": begin
          fields = $sscanf(line, "%s %d %d %d", kind, value, lane, count);
          if (fields != 4 || value < 0 || value > 255 || lane < 1 || lane > 16 || count < 1 || count > 8
              || round_hold_track[$] >= 0)
            fail($sformatf("%s line %0d: bad write-back request line", path, line_number));
          round_hold_track[$] = value;
          round_hold_offset[$] = lane;
          round_hold_cycles[$] = count;
        end
        "W", "Q": begin
          step = "";
          fields = $sscanf(line, "%s %d %h %h %h %s", kind, value, word0, word1, word2, step);
          if (fields < 5 || value < 0 || value > 255 || (kind == "Q" && fields != 6)
              || $isunknown({word2, word1, word0}))
            fail($sformatf("%s line %0d: bad host line", path, line_number));
          host_kind.push_back(kind[0]);
          host_track_number.push_back(value);
          host_words.push_back({word2, word1, word0});
          host_step.push_back(step);
        end
        "V": begin
          fields = $sscanf(line, "%s %d %h %s %d %h %s", kind, value, time_value, code, lane, word2, step);
          if (fields != 7 || value < 0 || value > 255 || code.len() != 1 || lane < 0 || lane > 7
              || $isunknown({time_value, word2})
              || (code != "N" && code != "D" && code != "W" && code != "L"))
            fail($sformatf("%s line %0d: bad visit line", path, line_number));
          if ((code == "D") != (lane < N_LANES))
            fail($sformatf("%s line %0d: lane %0d with outcome %s", path, line_number, lane, code));
          visit_track.push_back(value);
          visit_now.push_back(time_value);
          visit_code.push_back(code[0]);
          visit_lane.push_back(lane);
          visit_ts2.push_back(word2);
          visit_step.push_back(step);
        end
        "E": begin
          fields = $sscanf(line, "%s %d %d %d %d %d %d", kind, total_expected[0], total_expected[1],
                           total_expected[2], total_expected[3], total_expected[4], total_expected[5]);
          if (fields != 7)
            fail($sformatf("%s line %0d: bad end line", path, line_number));
          ended = 1'b1;
        end
        default:
          fail($sformatf("%s line %0d: unknown line '%s'", path, line_number, kind));
      endcase
    end
    $fclose(fd);

    if (!ended)
      fail($sformatf("%s: no end line, the file is cut short", path));
    if (round_visit_first.size() > 0 && visit_track.size() - round_visit_first[$] != round_visit_count[$])
      fail($sformatf("%s: last round has %0d visits, not %0d", path,
                     visit_track.size() - round_visit_first[$], round_visit_count[$]));
    round_count = round_visit_first.size();
    if (round_count == 0 || visit_track.size() == 0)
      fail($sformatf("%s: no rounds or no visits", path));
    if (round_count != total_expected[0] || visit_track.size() != total_expected[1])
      fail($sformatf("%s: %0d rounds and %0d visits read, the end line gives %0d and %0d", path,
                     round_count, visit_track.size(), total_expected[0], total_expected[1]));
    if (action_kind.size() != round_action_end[$])
      fail($sformatf("%s: boundary steps after the last round", path));
    round_host_first.push_back(host_kind.size());
    $display("vectors: %0d rounds, %0d visits, %0d host accesses, %0d boundary steps from %s",
             round_count, visit_track.size(), host_kind.size(), action_kind.size(), path);
  endtask

  // Check one cycle of the ports
  //
  // A departure of an evaluation or a late write from the model is reported
  // and the run goes on, so that a track can be followed over later scans. The
  // lane checks then follow the commits that the RTL made. Every other fault
  // ends the run.
  task automatic check_outcome(input int visit);
    bit    expect_commit;
    bit    expect_late;
    int    lane;
    string problems[$];
    string text;

    if ($isunknown({commit_valid, commit_lane, late_write_request, late_write_grant, missed_count_increment,
                    slot_busy, lane_busy, clk_en, slot_cancel, scan_read_request, scan_read_grant,
                    state_read_scan, host_cmd_busy, host_read_done, host_refused}))
      fail($sformatf("round %0d: unknown value on a control output", current_round));
    expect_commit = visit != NO_VISIT && visit_code[visit] == "D";
    expect_late = visit != NO_VISIT && visit_code[visit] == "L";

    // Only an evaluation can explain an action
    if (visit == NO_VISIT) begin
      if (commit_valid)
        fail($sformatf("slot start of track %0d on lane %0d with no evaluation", commit_track, commit_lane));
      if (missed_count_increment !== '0)
        fail($sformatf("miss count of %0d with no evaluation", missed_count_increment));
    end

    // Compare the outcome with the model's
    if (visit != NO_VISIT) begin
      if (commit_valid && !expect_commit)
        problems.push_back($sformatf("expected outcome %s, got a slot start on lane %0d", string'(visit_code[visit]),
                                     commit_lane));
      if (expect_commit && !commit_valid)
        problems.push_back($sformatf("expected a slot start on lane %0d, got none", visit_lane[visit]));
      if (expect_commit && commit_valid
          && (commit_track !== 8'(visit_track[visit]) || commit_lane !== 3'(visit_lane[visit])))
        problems.push_back($sformatf("expected slot start of track %0d on lane %0d, got track %0d on lane %0d",
                                     visit_track[visit], visit_lane[visit], commit_track, commit_lane));
      if (missed_count_increment !== 3'(expect_late))
        problems.push_back($sformatf("expected miss count %0d, got %0d", expect_late, missed_count_increment));
      if (problems.size() > 0) begin
        text = problems[0];
        for (int index = 1; index < problems.size(); index++)
          text = {text, "; ", problems[index]};
        mismatch(visit_step[visit], describe(visit), text);
        mismatched_evaluations++;
      end
    end

    // Count the evaluation
    if (visit != NO_VISIT) begin
      compared++;
      case (visit_code[visit])
        "D": compared_due++;
        "L": compared_late++;
        "W": compared_waiting++;
        default: compared_skipped++;
      endcase
    end

    // Follow the lanes
    if (commit_valid) begin
      lane = int'(commit_lane);
      if (lane >= N_LANES)
        fail($sformatf("round %0d: slot start on lane %0d of %0d", current_round, lane, N_LANES));
      expect_busy[lane] = 1'b1;
      expect_running[lane] = 1'b1;
      lane_owner[lane] = int'(commit_track);
    end
    if (lane_busy !== expect_busy || slot_busy !== expect_busy)
      fail($sformatf("round %0d: lane busy %03b, expected %03b", current_round, lane_busy, expect_busy));
    if (clk_en !== (expect_running | {N_LANES{sample_reset}}))
      fail($sformatf("round %0d: clk_en %03b, expected %03b", current_round, clk_en,
                     expect_running | {N_LANES{sample_reset}}));
    for (int index = 0; index < N_LANES; index++) begin
      if (expect_busy[index] && slot_owner[index] !== 8'(lane_owner[index]))
        fail($sformatf("round %0d: lane %0d owned by track %0d, expected %0d", current_round, index,
                       slot_owner[index], lane_owner[index]));
      if (res_ready[index])
        expect_running[index] = 1'b0;
      if (writeback_done[index])
        expect_busy[index] = 1'b0;
    end
    if (slot_cancel !== '0)
      fail($sformatf("round %0d: slot cancel %03b with no valid clear of a track in flight",
                     current_round, slot_cancel));
    if (host_refused)
      fail($sformatf("round %0d: host write to track %0d refused", current_round, command_track));

    // Queue the model's late write
    if (expect_late) begin
      expected_writes.push_back(visit);
      if (expected_writes.size() > expected_writes_max)
        expected_writes_max = expected_writes.size();
    end
    check_late_write();

    // Late write handshake
    late_wait = late_write_request && !late_write_grant ? late_wait + 1 : 0;
    if (late_wait > LATE_WAIT_MAX)
      fail($sformatf("round %0d: late write of track %0d not granted after %0d cycles", current_round,
                     late_write_track, late_wait));
  endtask

  // Match each late write with the oldest expected one
  //
  // A late write that skips expected ones reports each of them as not made.
  // One that matches no expected write is reported once, at its request or
  // at its grant, and leaves the queue as it is.
  task automatic check_late_write();
    int match;
    int visit;

    if (late_write_grant) begin
      match = -1;
      foreach (expected_writes[index]) begin
        if (match < 0 && 8'(visit_track[expected_writes[index]]) === late_write_track)
          match = index;
      end
      if (match < 0 && !request_reported)
        write_mismatch(latest_visit(int'(late_write_track)),
                       $sformatf("late write of track %0d with ts2 %016x and no late outcome waiting for it%s",
                                 late_write_track, late_write_data,
                                 expected_writes.size() > 0
                                   ? $sformatf(", track %0d expected first", visit_track[expected_writes[0]])
                                   : ""));
      for (int index = 0; index < match; index++) begin
        visit = expected_writes.pop_front();
        write_mismatch(visit, $sformatf("expected a late write with ts2 %016x before that of track %0d, got none",
                                        visit_ts2[visit], late_write_track));
      end
      if (match >= 0) begin
        visit = expected_writes.pop_front();
        late_writes++;
        if (late_write_data !== visit_ts2[visit])
          write_mismatch(visit, $sformatf("expected a late write with ts2 %016x, got %016x", visit_ts2[visit],
                                          late_write_data));
      end
      request_reported = 1'b0;
    end else if (late_write_request && expected_writes.size() == 0) begin
      if (!request_reported)
        write_mismatch(latest_visit(int'(late_write_track)),
                       $sformatf("late write of track %0d with ts2 %016x requested, no late outcome waiting",
                                 late_write_track, late_write_data));
      request_reported = 1'b1;
    end else begin
      request_reported = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_outcome(eval_stage2);

      // Read data arrives two cycles after its grant
      if (state_read_scan && read_stage2 == NO_VISIT)
        fail($sformatf("round %0d: scan read data with no read granted", current_round));
      if (!state_read_scan && read_stage2 != NO_VISIT)
        fail($sformatf("%s: granted scan read returned no data", describe(read_stage2)));
      eval_stage2 = eval_stage1;
      eval_stage1 = read_stage2;

      // Match each grant with the next visit
      read_stage2 = read_stage1;
      read_stage1 = NO_VISIT;
      if (scan_read_grant) begin
        if (visit_next >= visit_end)
          fail($sformatf("round %0d: scan read of track %0d after the last visit of the round",
                         current_round, scan_read_track));
        if (scan_read_track !== 8'(visit_track[visit_next]))
          fail($sformatf("%s: expected a scan read of track %0d, got track %0d", describe(visit_next),
                         visit_track[visit_next], scan_read_track));
        read_stage1 = visit_next;
        visit_next++;
      end

      // Present the visit's sample time with its read data
      if (read_stage2 != NO_VISIT)
        now <= visit_now[read_stage2];

      // Raise the write-back read request that the round asks for
      if (scan_read_grant && round_hold_track[current_round] >= 0
          && scan_read_track == 8'(round_hold_track[current_round])) begin
        hold_first = cycle + round_hold_offset[current_round];
        hold_last = hold_first + round_hold_cycles[current_round] - 1;
      end
      writeback_hold <= cycle + 1 >= hold_first && cycle + 1 <= hold_last;

      // Time the scan from the barrier's grant until it is back there
      if (scan_read_grant && scan_read_track == 8'(barrier_track)) begin
        barrier_grant_cycle = cycle;
        scan_cycles = 0;
      end else if (scan_read_request && scan_read_track == 8'(barrier_track) && barrier_grant_cycle >= 0
                   && scan_cycles == 0) begin
        scan_cycles = cycle - barrier_grant_cycle;
      end
    end
    cycle++;
  end

  // Host commands through the table's port
  task automatic host_command(input bit [3:0] command, input int track, input logic [191:0] data,
                              output logic [191:0] read_state);
    int cycles;

    while (host_cmd_busy)
      @(posedge clk);
    host_cmd_valid <= 1'b1;
    host_cmd <= command;
    host_track <= 8'(track);
    host_write_data <= data;
    @(posedge clk);
    host_cmd_valid <= 1'b0;
    cycles = 0;
    read_state = 'x;
    do begin
      @(posedge clk);
      if (host_read_done)
        read_state = host_read_state;
      cycles++;
      if (cycles > 64)
        fail($sformatf("round %0d: host command %h on track %0d still busy", current_round, command, track));
    end while (host_cmd_busy);
    commands++;
  endtask

  task automatic pulse_lane(input byte kind, input int lane);
    @(posedge clk);
    if (kind == "F")
      res_ready[lane] <= 1'b1;
    else
      writeback_done[lane] <= 1'b1;
    @(posedge clk);
    res_ready <= '0;
    writeback_done <= '0;
  endtask

  // Wait for the scan to stop on the barrier track
  task automatic wait_parked(input int round);
    int cycles;

    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles > PARK_CYCLES_MAX)
        fail($sformatf("round %0d: scan did not stop on track %0d", round, barrier_track));
    end while (!(scan_read_request && scan_read_track == 8'(barrier_track) && !scan_read_grant));
  endtask

  task automatic run_round(input int round);
    logic [191:0] read_state;
    int           cycles;
    int           first_action;
    int           visit;
    byte          kind;

    // Boundary while the scan waits on the barrier
    current_round = round;
    if (round == 0 || round_segment[round] != round_segment[round - 1])
      $display("round %0d: %s, %0d evaluations compared so far", round, round_segment[round], compared);
    else if (round % PROGRESS_ROUNDS == 0)
      $display("round %0d of %0d: %0d evaluations compared", round, round_count, compared);
    first_action = round == 0 ? 0 : round_action_end[round - 1];
    for (int index = first_action; index < round_action_end[round]; index++) begin
      kind = action_kind[index];
      if (kind == "F" || kind == "G")
        pulse_lane(kind, action_value[index]);
    end
    cfg_sched_en <= round_enable[round];
    sample_reset <= round_reset[round];
    for (int index = first_action; index < round_action_end[round]; index++) begin
      kind = action_kind[index];
      if (kind == "C" || kind == "S")
        host_command(kind == "C" ? CMD_CLEAR : CMD_SET, action_value[index], '0, read_state);
    end
    @(posedge clk);
    if (!(scan_read_request && scan_read_track == 8'(barrier_track)))
      fail($sformatf("round %0d: scan left the barrier during the boundary", round));

    // Release the scan and run the round's host accesses
    visit_next = round_visit_first[round];
    visit_end = visit_next + round_visit_count[round];
    scan_hold <= 1'b0;
    for (int index = round_host_first[round]; index < round_host_first[round + 1]; index++) begin
      if (host_kind[index] == "W") begin
        host_command(CMD_WRITE, host_track_number[index], host_words[index], read_state);
        host_writes++;
      end else begin
        host_command(CMD_READ, host_track_number[index], '0, read_state);
        if ($isunknown(read_state))
          fail($sformatf("host read of track %0d for %s returned unknown bits", host_track_number[index],
                         host_step[index]));
        if (read_state !== host_words[index]) begin
          mismatch(host_step[index], $sformatf("%s (round %0d, track %0d)", host_step[index], round,
                                               host_track_number[index]),
                   $sformatf("host read expected %048x, got %048x", host_words[index], read_state));
          mismatched_reads++;
        end
        host_reads++;
      end
    end

    // Wait for every visit and its outcome
    cycles = 0;
    while (visit_next < visit_end || read_stage1 != NO_VISIT || read_stage2 != NO_VISIT
           || eval_stage1 != NO_VISIT || eval_stage2 != NO_VISIT || late_write_request || writeback_hold) begin
      @(posedge clk);
      cycles++;
      if (cycles > ROUND_CYCLES_MAX)
        fail(visit_next < visit_end
             ? $sformatf("%s: no scan read of track %0d after %0d cycles", describe(visit_next),
                         visit_track[visit_next], cycles)
             : $sformatf("round %0d: outcomes not settled after %0d cycles", round, cycles));
    end
    scan_hold <= 1'b1;
    wait_parked(round);
    @(posedge clk);

    // Report late writes that the round did not make
    while (expected_writes.size() > 0) begin
      visit = expected_writes.pop_front();
      write_mismatch(visit, $sformatf("expected a late write with ts2 %016x, none made in the round",
                                      visit_ts2[visit]));
    end

    // Report the scan period of each round
    if (scan_cycles == 0)
      fail($sformatf("round %0d: scan period not measured", round));
    if (round == 0 || scan_cycles < scan_cycles_min)
      scan_cycles_min = scan_cycles;
    if (scan_cycles > scan_cycles_max)
      scan_cycles_max = scan_cycles;
    if (round_mismatches > 0)
      $display("round %0d (%s): %0d mismatches, scan of %0d cycles", round, round_segment[round],
               round_mismatches, scan_cycles);
    round_mismatches = 0;
  endtask

  initial begin
    string        path;
    logic [191:0] read_state;

    if (!$value$plusargs("vectors=%s", path))
      fail("no +vectors=FILE given");
    read_vectors(path);
    foreach (lane_owner[index])
      lane_owner[index] = -1;

    // Reset
    repeat (4)
      @(posedge clk);
    rst_core_n <= 1'b1;
    repeat (3)
      @(posedge clk);
    if ({commit_valid, late_write_request, missed_count_increment, lane_busy, clk_en, scan_read_request} !== '0)
      fail("scheduler not idle after reset");
    checking = 1'b1;

    // Load the barrier track and stop the scan on it
    host_command(CMD_WRITE, barrier_track, barrier_words, read_state);
    scan_hold <= 1'b1;
    host_command(CMD_SET, barrier_track, '0, read_state);
    wait_parked(0);

    for (int round = 0; round < round_count; round++)
      run_round(round);

    // Totals against the vector file
    if (compared != total_expected[1] || compared_due != total_expected[2] || compared_late != total_expected[3]
        || compared_waiting != total_expected[4] || compared_skipped != total_expected[5])
      fail($sformatf("compared %0d evaluations (%0d due, %0d late, %0d waiting, %0d skipped), the vectors list %0d (%0d, %0d, %0d, %0d)",
                     compared, compared_due, compared_late, compared_waiting, compared_skipped,
                     total_expected[1], total_expected[2], total_expected[3], total_expected[4], total_expected[5]));
    if (compared == 0)
      fail("no evaluations compared");
    if (expect_busy != '0)
      fail($sformatf("lanes %03b still busy at the end", expect_busy));
    $display("%0d rounds, %0d host writes, %0d host reads compared, %0d track commands", round_count,
             host_writes, host_reads, commands);
    $display("compared %0d evaluations (%0d due, %0d late, %0d waiting, %0d skipped)", compared,
             compared_due, compared_late, compared_waiting, compared_skipped);
    $display("compared %0d late writes, up to %0d waiting at once", late_writes, expected_writes_max);
    $display("scan of %0d to %0d cycles a round", scan_cycles_min, scan_cycles_max);
    if (mismatches > 0) begin
      $display("%0d mismatches: %0d in evaluations, %0d in late writes and %0d in host reads", mismatches,
               mismatched_evaluations, mismatched_writes, mismatched_reads);
      $display("BENCH FAIL %0d mismatches, first at %s", mismatches, first_mismatch);
      $fatal(1, "scheduler unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
