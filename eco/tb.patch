diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -141,12 +141,33 @@
 ``overflow``      overrange samples in a known window, then ``clk`` held for 400 ns so     0.1
                   that the sample FIFO drops samples. Checks SAMPLE_ERR, IRQ_STATUS[2],
                   ``irq`` and a burst afterwards
+``pull_in``       plays its case (release 1.1), the basic case's stimulus without noise    1.0
+                  at the recommended FLL setting, and checks each track's first
+                  measured frequency against the truth of the case (see below)
 ================  =======================================================================  =======
 
 The times are processor seconds of the Verilator build, one run at a time,
 19.7 s for all twelve. They vary by about a third with the load of the
 machine.
 
+Release 1.1 runs ``pull_in`` after ``overflow`` in one run
+(``+test=overflow +then=pull_in``), because the sign-off allows twelve runs.
+The second test resets the chip before it plays its case. The release 1.1
+design description also passes ``+cases=build/eco/src/tests/cases``, the
+patched copy's cases, to every run.
+
+``pull_in`` reads ``truth.txt`` of its case before the case starts. It gives
+for the first burst of each track the frequency that the host's state loads
+and the true frequency at the burst start and end, as ``F[59:28]`` words. The
+first record of each track must hold a frequency within 10% of the start
+error of the true frequency at the burst end, which is the pull-in that the
+Elbe-TRK specification (section Frequency-locked loop) gives for the
+recommended setting. The run prints the share of the start error that each
+track's first burst removed, and fails when a track has no record, when
+``truth.txt`` is missing or has a bad line, or when a start error is 0. With
+release 1.0's unsigned ESHIFT the loop stays open at the recommended word, so
+the run fails on this check and on every record.
+
 The sample-path reset is set and cleared by SPI frames, so its shortest pulse
 is one frame, about 320 core cycles. A release inside the 8 cycles of a load
 can therefore not be made from the pins. ``reset_sample`` sweeps the set
@@ -195,6 +216,7 @@
                                               four-state reset check
 8 NCO rate below one LSB                      ``load_bound``, ``basic``
 13 clock-gate enable                          ``load_bound``, ``workload``
+release 1.1, FLL gain range                   ``pull_in``
 ============================================  ==========================================
 
 Findings 4 and 5 need scan shift and are left to the scan shift simulation.
@@ -396,6 +418,22 @@
 repeated after the additions to ``reset_chip``, ``reset_sample`` and
 ``in_flight``, because its bench and script did not change.
 
+For release 1.1 all thirteen tests, ``pull_in`` included, passed as separate runs in the
+simulator on the release 1.1 RTL with seed 1 (the file list
+of ``make bench``, 0.4 to 19.9 s of wall time a run, 3.5 s for ``pull_in``).
+``pull_in`` removed 94.4% of track 5's +40.01 Hz start error and 91.9% of
+track 200's -30.01 Hz. It also passed in a Verilator build (1.0 processor
+seconds). On the release 1.0 RTL, and on the release 1.1 RTL with
+``eco/faults/fll_gain_range_1p0.patch``, ``pull_in`` failed with 0.0% removed
+on both tracks (``BENCH FAIL track 5 keeps 100.0% of its start error after the
+first burst, limit 10%``) and with no record matched. A case folder without
+``truth.txt`` failed with ``cannot open``, and one with a line of four fields
+failed with ``bad line in truth.txt``. The combined run
+``+test=overflow +then=pull_in +cases=build/eco/src/tests/cases`` passed in the
+simulator (2.5 s of wall time), with the same figures for both tracks. The sign-off checks, other seeds, the
+four-state reset check and the other runs in Verilator were not run for
+release 1.1.
+
 Running
 -------
 
diff -ruN a/tb/elbe_trk_tb.sv b/tb/elbe_trk_tb.sv
--- a/tb/elbe_trk_tb.sv
+++ b/tb/elbe_trk_tb.sv
@@ -60,6 +60,7 @@
   localparam real SPI_GAP    = 400.0;
   localparam real RESET_MIN  = 100.0;
   localparam real FIRST_FRAME = 50.0;
+  localparam real FREQ_WORD_HZ = 80.0e6 / 4294967296.0;
 
   // Chip pins
   logic       clk       = 1'b0;
@@ -898,6 +899,9 @@
   int records_read    = 0;
   int records_matched = 0;
   int record_errors   = 0;
+  bit [31:0] first_freq[int];
+  longint    truth_start_error[int];
+  bit [31:0] truth_end[int];
 
   task automatic match_record(bit [31:0] w3, bit [31:0] w2, bit [31:0] w1, bit [31:0] w0);
     int track;
@@ -908,6 +912,11 @@
     track = int'(w3[31:24]);
     lane = int'(w3[23:21]);
     records_read++;
+    if (!first_freq.exists(track)) begin
+      first_freq[track] = w1;
+      if (truth_end.exists(track))
+        check_first_burst(track, w1);
+    end
     if (verbose)
       say($sformatf("record %s", record_text(w3, w2, w1, w0)));
     if (lane >= n_lanes)
@@ -1247,6 +1256,7 @@
     records_read = 0;
     records_matched = 0;
     record_errors = 0;
+    first_freq.delete();
     stream_shift = shift;
     stream_kind = STREAM_CASE;
     fork
@@ -1447,6 +1457,60 @@
     play_case("workload", 0, 1'b1);
   endtask
 
+  // Read each track's first-burst frequencies from the truth of a case
+  task automatic load_truth(string name);
+    int        fd;
+    string     line;
+    int        track;
+    int        start;
+    bit [31:0] loaded;
+    bit [31:0] true_start;
+    bit [31:0] true_end;
+
+    truth_start_error.delete();
+    truth_end.delete();
+    open_file(case_path(name, "truth.txt"), fd);
+    while ($fgets(line, fd) != 0) begin
+      if (skip_line(line))
+        continue;
+      if ($sscanf(line, "%d %d %h %h %h", track, start, loaded, true_start, true_end) != 5)
+        fail($sformatf("%s: bad line in truth.txt: %s", name, line));
+      truth_start_error[track] = longint'($signed(loaded - true_start));
+      truth_end[track] = true_end;
+      if (truth_start_error[track] == 0)
+        fail($sformatf("%s: truth.txt gives track %0d no start error", name, track));
+    end
+    $fclose(fd);
+    if (truth_end.size() == 0)
+      fail($sformatf("%s: truth.txt lists no track", name));
+  endtask
+
+  // The first burst must leave at most 10% of the start error
+  task automatic check_first_burst(int track, bit [31:0] measured);
+    longint start_error;
+    longint end_error;
+    real    kept;
+    start_error = truth_start_error[track];
+    end_error = longint'($signed(measured - truth_end[track]));
+    kept = 100.0 * real'(end_error < 0 ? -end_error : end_error) /
+           real'(start_error < 0 ? -start_error : start_error);
+    say($sformatf("track %0d first burst: error %0.2f Hz at start, %0.2f Hz at end, %0.1f%% removed",
+                  track, real'(start_error) * FREQ_WORD_HZ, real'(end_error) * FREQ_WORD_HZ,
+                  100.0 - kept));
+    if (10 * (end_error < 0 ? -end_error : end_error) > (start_error < 0 ? -start_error : start_error))
+      note_error($sformatf("track %0d keeps %0.1f%% of its start error after the first burst, limit 10%%",
+                           track, kept));
+  endtask
+
+  task automatic run_pull_in();
+    start_chip();
+    load_truth("pull_in");
+    play_case("pull_in", 0, 1'b0);
+    foreach (truth_end[track])
+      if (!first_freq.exists(track))
+        note_error($sformatf("pull_in: no record of track %0d to check its first burst", track));
+  endtask
+
   // Tracks for the bench's own bursts
   function automatic bit [15:0] random_axis_phase();
     bit [31:0] draw;
@@ -2574,6 +2638,9 @@
   endtask
 
   // Main
+  // A run may play a second test after its first (+then=pull_in), so that the
+  // bench keeps to twelve runs.
+  string then_name = "";
   bit run_go   = 1'b0;
   bit run_done = 1'b0;
 
@@ -2583,6 +2650,7 @@
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("first_frame_ns=%f", host_wait));
     void'($value$plusargs("cases=%s", case_root));
+    void'($value$plusargs("then=%s", then_name));
     verbose = $test$plusargs("verbose");
     rng_state = {mix32(32'(seed)), mix32(32'(seed) ^ 32'h5555_AAAA)} | 64'd1;
     samp_phase = 0.5 + 0.01 * (rand32() % 1100);
@@ -2602,7 +2670,7 @@
     join_none
     if (!(test_name inside {"workload", "basic", "contention", "fifo_full", "reassign", "reset_chip",
                             "reset_spi", "reset_sample", "reset_min", "load_bound", "in_flight",
-                            "overflow"}))
+                            "overflow", "pull_in"}))
       fail($sformatf("unknown test '%s'", test_name));
     run_go = 1'b1;
     wait (run_done);
@@ -2679,6 +2747,18 @@
     wait (run_go);
     if (test_name == "overflow") begin
       run_overflow();
+      if (then_name == "pull_in")
+        run_pull_in();
+      else if (then_name != "")
+        fail($sformatf("unknown second test '%s'", then_name));
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "pull_in") begin
+      run_pull_in();
       run_done = 1'b1;
     end
   end
