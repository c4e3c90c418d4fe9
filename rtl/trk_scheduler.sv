// Burst scheduler

module trk_scheduler #(
  parameter int N_LANES = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_core_n,
  input  logic                    rst_check_n,
  input  logic                    sample_reset,
  input  logic                    cfg_sched_en,
  input  logic [31:0]             now,

  input  logic [7:0]              host_track,
  output logic                    host_track_valid,
  output logic                    host_track_in_flight,
  input  logic                    valid_set,
  input  logic                    valid_clear,
  input  logic                    host_state_write,
  input  logic [7:0]              command_track,

  output logic                    scan_read_request,
  output logic [7:0]              scan_read_track,
  input  logic                    scan_read_grant,
  input  logic                    state_read_scan,
  input  logic [191:0]            state_read_data,
  output logic                    late_write_request,
  output logic [7:0]              late_write_track,
  output logic [63:0]             late_write_data,
  input  logic                    late_write_grant,

  output logic                    commit_valid,
  output logic [7:0]              commit_track,
  output logic [2:0]              commit_lane,
  output logic [N_LANES-1:0]      slot_busy,
  output logic [N_LANES-1:0][7:0] slot_owner,
  output logic [N_LANES-1:0]      slot_cancel,
  input  logic [N_LANES-1:0]      res_ready,
  input  logic [N_LANES-1:0]      writeback_done,

  output logic [N_LANES-1:0]      clk_en,
  output logic [N_LANES-1:0]      lane_busy,
  output logic [2:0]              missed_count_increment
);

  localparam logic signed [31:0] LEAD = 32'sd1024;
  localparam logic signed [31:0] MIN_LEAD = 32'sd64;

  logic [255:0]         track_valid;
  logic [7:0]           scan_pointer;
  logic                 candidate_live;
  logic                 candidate_in_flight;
  logic                 candidate_done;
  logic                 read1_valid;
  logic                 read1_clk;
  logic [7:0]           read1_track;
  logic                 read1_stale;
  logic                 read2_clk;
  logic [7:0]           read2_track;
  logic                 read2_stale;
  logic [31:0]          next_time;
  logic [31:0]          last_time;
  logic [23:0]          interval;
  logic signed [31:0]   lead;
  logic                 eval_valid;
  logic                 eval_clk;
  logic [7:0]           eval_track;
  logic                 eval_stale;
  logic                 eval_due;
  logic                 eval_late;
  logic [63:0]          eval_late_data;
  logic                 eval_in_flight;
  logic                 host_in_flight;
  logic                 host_touch;
  logic                 candidate_touched;
  logic                 read1_touched;
  logic                 read2_touched;
  logic                 eval_touched;
  logic                 eval_eligible;
  logic [N_LANES-1:0]   free_lane;
  logic                 lane_found;
  logic [2:0]           lowest_free;
  logic                 start_slot;
  logic                 start_late;
  logic                 commit_clk;
  logic [1:0]           late_write_pointer;
  logic [1:0]           late_read_pointer;
  logic [2:0]           late_count;
  logic [3:0]           late_entry_load;
  logic [3:0]           late_entry_clk;
  logic [3:0][7:0]      late_entry_track;
  logic [3:0][63:0]     late_entry_data;
  logic [N_LANES-1:0]   slot_owner_load;
  logic [N_LANES-1:0]   slot_owner_clk;
  logic [N_LANES-1:0]   slot_running;
  logic                 reset_clocking;
  logic [N_LANES-1:0]   slot_writeback;
  logic [N_LANES-1:0]   slot_kept;
  logic [N_LANES-1:0]   slot_aborted;
  logic [2:0]           aborted_count;
  logic                 track_valid_load;
  logic                 track_valid_clk;

  // Match tracks against the lane owners and the host command
  always_comb begin
    candidate_in_flight = 1'b0;
    eval_in_flight = 1'b0;
    host_in_flight = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (slot_busy[lane] && slot_owner[lane] == scan_read_track) begin
        candidate_in_flight = 1'b1;
      end
      if (slot_busy[lane] && slot_owner[lane] == eval_track) begin
        eval_in_flight = 1'b1;
      end
      if (slot_busy[lane] && slot_owner[lane] == host_track) begin
        host_in_flight = 1'b1;
      end
    end
  end

  // A host write or valid clear after the scan read makes the read stale.
  assign host_touch = host_state_write || valid_clear;
  assign candidate_touched = host_touch && command_track == scan_read_track;
  assign read1_touched = host_touch && command_track == read1_track;
  assign read2_touched = host_touch && command_track == read2_track;
  assign eval_touched = host_touch && command_track == eval_track;

  // Look up the valid bit of each scanned track
  assign scan_read_request = candidate_live && !candidate_in_flight;
  assign candidate_done = !scan_read_request || scan_read_grant;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_pointer <= '0;
      scan_read_track <= '0;
      candidate_live <= 1'b0;
    end else if (candidate_done) begin
      scan_pointer <= scan_pointer + 8'd1;
      scan_read_track <= scan_pointer;
      candidate_live <= track_valid[scan_pointer] && !(valid_clear && command_track == scan_pointer);
    end else if (valid_clear && candidate_touched) begin
      candidate_live <= 1'b0;
    end
  end

  // Follow each scan read to its data
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read1_valid <= 1'b0;
    end else begin
      read1_valid <= scan_read_grant;
    end
  end

  // Take the track at its grant
  trk_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (scan_read_grant || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read1_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read1_track <= '0;
      read1_stale <= 1'b0;
    end else begin
      read1_track <= scan_read_track;
      read1_stale <= candidate_touched;
    end
  end

  // Pass it on with the read
  trk_clock_gate u_read2_gate (
    .clk         (clk),
    .enable      (read1_valid || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (read2_clk)
  );

  always_ff @(posedge read2_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read2_track <= '0;
      read2_stale <= 1'b0;
    end else begin
      read2_track <= read1_track;
      read2_stale <= read1_stale || read1_touched;
    end
  end

  // Classify the burst as due, late or not due
  assign next_time = state_read_data[191:160];
  assign last_time = state_read_data[159:128];
  assign interval = state_read_data[111:88];
  assign lead = signed'(next_time - now);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= state_read_scan;
    end
  end

  // Evaluate scan reads only
  trk_clock_gate u_eval_gate (
    .clk         (clk),
    .enable      (state_read_scan || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (eval_clk)
  );

  always_ff @(posedge eval_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eval_track <= '0;
      eval_stale <= 1'b0;
      eval_due <= 1'b0;
      eval_late <= 1'b0;
      eval_late_data <= '0;
    end else begin
      eval_track <= read2_track;
      eval_stale <= read2_stale || read2_touched;
      eval_due <= lead >= MIN_LEAD && lead <= LEAD;
      eval_late <= lead < MIN_LEAD;
      eval_late_data <= {next_time + {4'd0, interval, 4'd0}, last_time};
    end
  end

  // Check the track again at evaluation
  assign eval_eligible = eval_valid && !eval_in_flight && !eval_stale && !eval_touched;

  // Find the lowest free lane
  assign free_lane = ~slot_busy;

  always_comb begin
    lane_found = 1'b0;
    lowest_free = '0;
    for (int lane = N_LANES - 1; lane >= 0; lane--) begin
      if (free_lane[lane]) begin
        lane_found = 1'b1;
        lowest_free = 3'(lane);
      end
    end
  end

  assign start_slot = eval_eligible && eval_due && cfg_sched_en && !sample_reset && lane_found;
  assign start_late = eval_eligible && eval_late;

  // Commit a slot start
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= start_slot;
    end
  end

  // Capture the started track and lane
  trk_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (start_slot || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_track <= '0;
      commit_lane <= '0;
    end else begin
      commit_track <= eval_track;
      commit_lane <= lowest_free;
    end
  end

  // Check that no slot start names a track in flight
  always @(posedge clk) begin
    if (rst_check_n && rst_core_n && start_slot) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        no_double_start: assert (!(slot_busy[lane] && slot_owner[lane] == eval_track))
          else $error("slot start of track %0d, already in flight on lane %0d", eval_track, lane);
      end
    end
  end

  // Queue late writes until the table takes them
  //
  // A late write holds off scan reads, but up to three reads issued before it
  // are still on their way to evaluation, and each of them can be late too.
  // Four entries keep every outcome until the table writes it.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_write_pointer <= '0;
      late_read_pointer <= '0;
      late_count <= '0;
    end else begin
      if (start_late) begin
        late_write_pointer <= late_write_pointer + 2'd1;
      end
      if (late_write_grant) begin
        late_read_pointer <= late_read_pointer + 2'd1;
      end
      late_count <= late_count + 3'(start_late) - 3'(late_write_grant);
    end
  end

  assign late_write_request = late_count != 3'd0;
  assign late_write_track = late_entry_track[late_read_pointer];
  assign late_write_data = late_entry_data[late_read_pointer];

  // Check that the queue never overflows
  always @(posedge clk) begin
    if (rst_check_n && rst_core_n && start_late) begin
      late_queue_room: assert (late_count != 3'd4 || late_write_grant)
        else $error("late write of track %0d with the late write queue full", eval_track);
    end
  end

  // Capture each late track and data in its entry
  for (genvar entry = 0; entry < 4; entry++) begin : gen_late_entry
    logic [7:0]  track;
    logic [63:0] data;

    assign late_entry_load[entry] = start_late && late_write_pointer == 2'(entry);

    trk_clock_gate u_late_entry_gate (
      .clk         (clk),
      .enable      (late_entry_load[entry] || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (late_entry_clk[entry])
    );

    always_ff @(posedge late_entry_clk[entry] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        track <= '0;
        data <= '0;
      end else begin
        track <= eval_track;
        data <= eval_late_data;
      end
    end

    assign late_entry_track[entry] = track;
    assign late_entry_data[entry] = data;
  end

  // Keep the lane slots
  assign slot_kept = slot_writeback | res_ready;
  assign slot_aborted = sample_reset ? slot_busy & ~slot_kept : '0;

  // Decode the lane that starts
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      slot_owner_load[lane] = start_slot && lowest_free == 3'(lane);
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_busy <= '0;
      slot_running <= '0;
      slot_writeback <= '0;
      slot_cancel <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (slot_owner_load[lane]) begin
          slot_busy[lane] <= 1'b1;
          slot_running[lane] <= 1'b1;
          slot_cancel[lane] <= 1'b0;
        end else begin
          if (writeback_done[lane] || slot_aborted[lane]) begin
            slot_busy[lane] <= 1'b0;
          end
          if (res_ready[lane] || sample_reset) begin
            slot_running[lane] <= 1'b0;
          end
          if (valid_clear && slot_busy[lane] && slot_owner[lane] == command_track) begin
            slot_cancel[lane] <= 1'b1;
          end
        end
        if (res_ready[lane]) begin
          slot_writeback[lane] <= 1'b1;
        end else if (writeback_done[lane]) begin
          slot_writeback[lane] <= 1'b0;
        end
      end
    end
  end

  // Gate each lane's owner
  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_slot_owner
    logic [7:0] owner;

    trk_clock_gate u_slot_owner_gate (
      .clk         (clk),
      .enable      (slot_owner_load[lane] || !rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (slot_owner_clk[lane])
    );

    always_ff @(posedge slot_owner_clk[lane] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        owner <= '0;
      end else begin
        owner <= eval_track;
      end
    end

    assign slot_owner[lane] = owner;
  end

  // Clock the lanes through the chip reset
  //
  // A gated lane sees no edge while its enable is low, and a simulation that
  // starts with the reset already low applies it only at an edge, so keep
  // the gates open until the first edge after the reset ends.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_clocking <= 1'b1;
    end else begin
      reset_clocking <= 1'b0;
    end
  end

  // Keep lanes clocked while the sample path is in reset so that they see it.
  assign clk_en = slot_running | {N_LANES{sample_reset | reset_clocking}};
  assign lane_busy = slot_busy;

  // Count missed bursts
  always_comb begin
    aborted_count = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      aborted_count = aborted_count + 3'(slot_aborted[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      missed_count_increment <= '0;
    end else begin
      missed_count_increment <= aborted_count + 3'(start_late);
    end
  end

  // Apply host valid commands
  assign track_valid_load = valid_set || valid_clear;

  // Keep this gate open through the core reset. A random-start run may see no
  // reset edge, and the scan would then start bursts for random valid bits.
  trk_clock_gate u_track_valid_gate (
    .clk         (clk),
    .enable      (track_valid_load || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (track_valid_clk)
  );

  always_ff @(posedge track_valid_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      track_valid <= '0;
    end else begin
      track_valid[command_track] <= valid_set;
    end
  end

  // Report the selected track
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_track_valid <= 1'b0;
      host_track_in_flight <= 1'b0;
    end else begin
      host_track_valid <= track_valid[host_track];
      host_track_in_flight <= host_in_flight;
    end
  end

endmodule
