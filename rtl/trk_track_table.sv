// Track table and port arbitration

module trk_track_table #(
  parameter int N_LANES = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_core_n,

  input  logic                    host_cmd_valid,
  input  logic [3:0]              host_cmd,
  input  logic [7:0]              host_track,
  input  logic [191:0]            host_write_data,
  output logic                    host_cmd_busy,
  output logic                    host_read_done,
  output logic [191:0]            host_read_state,
  output logic [95:0]             host_read_history,
  output logic                    host_refused,
  output logic                    valid_set,
  output logic                    valid_clear,
  output logic                    host_state_write,
  output logic [7:0]              command_track,

  input  logic                    commit_valid,
  input  logic [7:0]              commit_track,
  input  logic [N_LANES-1:0]      slot_busy,
  input  logic [N_LANES-1:0][7:0] slot_owner,

  input  logic                    scan_read_request,
  input  logic [7:0]              scan_read_track,
  output logic                    scan_read_grant,
  input  logic                    late_write_request,
  input  logic [7:0]              late_write_track,
  input  logic [63:0]             late_write_data,
  output logic                    late_write_grant,

  input  logic                    writeback_read_request,
  input  logic                    writeback_write_request,
  input  logic [7:0]              writeback_track,
  input  logic [191:0]            writeback_state_data,
  input  logic [95:0]             writeback_history_data,
  output logic                    writeback_grant,

  output logic                    state_read_scan,
  output logic                    state_read_writeback,
  output logic [191:0]            state_read_data,
  output logic [95:0]             history_read_data
);

  logic         command_accept;
  logic         command_clk;
  logic         clear_pending;
  logic         write_pending;
  logic         set_pending;
  logic         read_pending;
  logic         host_read_wait;
  logic         host_request;
  logic         host_grant;
  logic         host_in_flight;
  logic         host_write_grant;
  logic         host_read_grant;
  logic         writeback_request;
  logic [7:0]   address;
  logic         state_write;
  logic [2:0]   state_enable;
  logic         history_enable;
  logic [2:0]   state_port_enable;
  logic         history_port_enable;
  logic [63:0]  ts0_write_data;
  logic [63:0]  ts1_write_data;
  logic [63:0]  ts2_write_data;
  logic [191:0] state_read_pins;
  logic [95:0]  history_read_pins;
  logic         read1_state;
  logic         read1_history;
  logic         state_read_clk;
  logic         history_read_clk;
  logic         read1_scan;
  logic         read1_writeback;
  logic         read1_host;
  logic         read2_host;

  // Latch a host command
  assign command_accept = host_cmd_valid && !host_cmd_busy;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_pending <= 1'b0;
      write_pending <= 1'b0;
      set_pending <= 1'b0;
      read_pending <= 1'b0;
    end else if (command_accept) begin
      clear_pending <= host_cmd[3];
      write_pending <= host_cmd[1];
      set_pending <= host_cmd[2];
      read_pending <= host_cmd[0];
    end else begin
      if (valid_clear) begin
        clear_pending <= 1'b0;
      end
      if (host_grant && write_pending) begin
        write_pending <= 1'b0;
      end
      if (valid_set) begin
        set_pending <= 1'b0;
      end
      if (host_read_grant) begin
        read_pending <= 1'b0;
      end
    end
  end

  // Capture the command's track
  trk_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_accept || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_track <= '0;
    end else begin
      command_track <= host_track;
    end
  end

  assign host_cmd_busy = clear_pending || write_pending || set_pending || read_pending || host_read_wait;

  // Run the command steps in the order clear, write, set, read
  // A valid clear waits while a write-back write is requested, so that the write-back is either cancelled or written in full.
  assign valid_clear = clear_pending && !writeback_write_request;
  assign host_request = !clear_pending && (write_pending || (!set_pending && read_pending));
  assign valid_set = set_pending && !clear_pending && !write_pending;

  // Grant the state port by priority
  assign writeback_request = writeback_read_request || writeback_write_request;
  assign writeback_grant = writeback_request && !commit_valid;
  assign late_write_grant = late_write_request && !commit_valid && !writeback_request;
  assign host_grant = host_request && !commit_valid && !writeback_request && !late_write_request;
  assign scan_read_grant = scan_read_request && !commit_valid && !writeback_request && !late_write_request && !host_request;

  // Refuse a host write to a track in flight
  always_comb begin
    host_in_flight = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (slot_busy[lane] && slot_owner[lane] == command_track) begin
        host_in_flight = 1'b1;
      end
    end
  end

  assign host_write_grant = host_grant && write_pending;
  assign host_state_write = host_write_grant && !host_in_flight;
  assign host_read_grant = host_grant && !write_pending;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_refused <= 1'b0;
    end else begin
      host_refused <= host_write_grant && host_in_flight;
    end
  end

  // Drive the shared address and data
  always_comb begin
    address = scan_read_track;
    state_write = 1'b0;
    state_enable = 3'b000;
    history_enable = 1'b0;
    ts0_write_data = {host_write_data[63], 3'd0, host_write_data[59:0]};
    ts1_write_data = host_write_data[127:64];
    ts2_write_data = host_write_data[191:128];
    if (commit_valid) begin
      address = commit_track;
      state_enable = 3'b111;
    end else if (writeback_request) begin
      address = writeback_track;
      state_write = writeback_write_request;
      state_enable = 3'b111;
      history_enable = 1'b1;
      ts0_write_data = writeback_state_data[63:0];
      ts1_write_data = writeback_state_data[127:64];
      ts2_write_data = writeback_state_data[191:128];
    end else if (late_write_request) begin
      address = late_write_track;
      state_write = 1'b1;
      state_enable = 3'b100;
      ts2_write_data = late_write_data;
    end else if (host_request) begin
      address = command_track;
      state_write = write_pending;
      state_enable = {3{!write_pending || !host_in_flight}};
      history_enable = !write_pending;
    end else if (scan_read_request) begin
      state_enable = 3'b110;
    end
  end

  // Close the SRAM ports while the core reset is asserted
  //
  // The core reset asserts at a clock edge, but reaches the registers behind
  // the SRAM pins through its tree, and some of their paths to the pins take
  // longer than the rest of that cycle. The enables take the reset itself,
  // so they are low by the next edge and stay low until the reset ends.
  assign state_port_enable = state_enable & {3{rst_core_n}};
  assign history_port_enable = history_enable && rst_core_n;

  // Track state, one word each
  trk_sram_256x64 u_ts0 (
    .clk        (clk),
    .enable     (state_port_enable[0]),
    .write      (state_write),
    .address    (address),
    .write_data (ts0_write_data),
    .read_data  (state_read_pins[63:0])
  );

  trk_sram_256x64 u_ts1 (
    .clk        (clk),
    .enable     (state_port_enable[1]),
    .write      (state_write),
    .address    (address),
    .write_data (ts1_write_data),
    .read_data  (state_read_pins[127:64])
  );

  trk_sram_256x64 u_ts2 (
    .clk        (clk),
    .enable     (state_port_enable[2]),
    .write      (state_write),
    .address    (address),
    .write_data (ts2_write_data),
    .read_data  (state_read_pins[191:128])
  );

  // Frequency history, low and high halves
  trk_sram_256x48 u_history_low (
    .clk        (clk),
    .enable     (history_port_enable),
    .write      (state_write),
    .address    (address),
    .write_data (writeback_history_data[47:0]),
    .read_data  (history_read_pins[47:0])
  );

  trk_sram_256x48 u_history_high (
    .clk        (clk),
    .enable     (history_port_enable),
    .write      (state_write),
    .address    (address),
    .write_data (writeback_history_data[95:48]),
    .read_data  (history_read_pins[95:48])
  );

  // Register read data at the pins
  // Keep the SRAM outputs free of enable logic, because the read access leaves
  // little of the cycle. The gates open from the read tags below, in the cycle
  // after each read.
  trk_clock_gate u_state_read_gate (
    .clk         (clk),
    .enable      (read1_state || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (state_read_clk)
  );

  always_ff @(posedge state_read_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_read_data <= '0;
    end else begin
      state_read_data <= state_read_pins;
    end
  end

  trk_clock_gate u_history_read_gate (
    .clk         (clk),
    .enable      (read1_history || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (history_read_clk)
  );

  always_ff @(posedge history_read_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      history_read_data <= '0;
    end else begin
      history_read_data <= history_read_pins;
    end
  end

  // Tag each read with its requester
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read1_state <= 1'b0;
      read1_history <= 1'b0;
      read1_scan <= 1'b0;
      read1_writeback <= 1'b0;
      read1_host <= 1'b0;
      state_read_scan <= 1'b0;
      state_read_writeback <= 1'b0;
      read2_host <= 1'b0;
    end else begin
      read1_state <= |state_enable && !state_write;
      read1_history <= history_enable && !state_write;
      read1_scan <= scan_read_grant;
      read1_writeback <= writeback_grant && writeback_read_request;
      read1_host <= host_read_grant;
      state_read_scan <= read1_scan;
      state_read_writeback <= read1_writeback;
      read2_host <= read1_host;
    end
  end

  assign host_read_wait = read1_host || read2_host;
  assign host_read_done = read2_host;
  assign host_read_state = state_read_data;
  assign host_read_history = history_read_data;

endmodule
