Release 1.4 bench: a plateau test in flight at a flush starts no plateau.

--- a/tb/rxsync_tb.sv
+++ b/tb/rxsync_tb.sv
@@ -1850,7 +1850,7 @@
       check_statistics(stats_expected, $sformatf("statistics after a sample reset in STATE %0d", state));
     end
 
-    flush_with_tests_in_flight(id);
+    flush_with_tests_in_flight(id, FLUSH_BY_RESET);
 
     note("the packet once more after the flushes");
     expect_packet(id, 0, DEFAULT_BACKOFF, 300, REASON_LENGTH, 25.0);
@@ -1863,84 +1863,6 @@
     check_statistics(stats_expected, "statistics at the end");
   endtask
 
-  // Sample resets with the L-STF still flowing, captured in each phase of the frame. A plateau test in
-  // flight at the flush can start a plateau after it, which stays until the next test, and that test
-  // fails within the fill that follows the flush. Every trial must give one of the two outcomes, and
-  // each outcome must occur.
-  localparam int FLUSH_TRIALS = 6;
-
-  task automatic flush_with_tests_in_flight(input int id);
-    int extra;
-    int plain;
-    note("sample resets with the L-STF flowing");
-    extra = 0;
-    plain = 0;
-    for (int trial = 0; trial < FLUSH_TRIALS; trial++) begin
-      int first;
-      int state;
-      real sample_time;
-      real captured;
-      logic [31:0] status;
-      statistics_t counts;
-      halt_samples();
-      sample_reset_pulse();
-      repeat (8) @(posedge clk_sample);
-      first = cases[id].t1[0] - GI2_LENGTH - STF_LENGTH + STF_SKIP;
-      start_samples(first, first + 2000);
-      wait_state(STATE_PLATEAU, 10, "plateau before a flush with the L-STF flowing");
-      stats_expected.plateau++;
-
-      // Capture the sample reset at a planned edge while the samples still flow
-      plan_sample_edge(trial % 3, sample_time);
-      #(sample_time - sample_period_ns / 2.0 - $realtime);
-      rst_sample_n = 1'b0;
-      halt_now();
-      @(posedge clk_sample);
-      captured = $realtime;
-      repeat (RESET_CYCLES - 1) @(posedge clk_sample);
-      #(HOLD_NS);
-      rst_sample_n = 1'b1;
-      if (captured - sample_time > 0.001 || sample_time - captured > 0.001)
-        fail($sformatf("flush trial: sample reset captured at %0.3f ns, planned %0.3f ns", captured, sample_time));
-      repeat (8) @(posedge clk_sample);
-      stats_expected.miss++;
-      read_state(state, status);
-      read_statistics(counts);
-      if (state == STATE_SEARCH && counts.plateau == stats_expected.plateau && counts.start == stats_expected.start
-          && counts.miss == stats_expected.miss) begin
-        plain++;
-        note($sformatf("flush trial %0d (frame phase %0d): search, %s", trial, trial % 3, statistics_text(counts)));
-      end else if (state == STATE_PLATEAU && counts.plateau == stats_expected.plateau + 1
-                   && counts.start == stats_expected.start && counts.miss == stats_expected.miss) begin
-        extra++;
-        stats_expected.plateau++;
-        note($sformatf("flush trial %0d (frame phase %0d): a test in flight started a plateau, %s", trial, trial % 3,
-                       statistics_text(counts)));
-
-        // Play a few lines: the first test after the flush fails and ends that plateau as a miss
-        first = drive_line;
-        start_samples(first, first + 20);
-        wait_lines(first + 20);
-        repeat (64) @(posedge clk_core);
-        stats_expected.miss++;
-        check_status(STATE_SEARCH, 0, "after the test that followed the flush");
-        check_statistics(stats_expected, "statistics after the plateau that followed the flush");
-      end else
-        fail($sformatf("flush trial %0d: STATE %0d and %s, expected search and %s, or plateau and one plateau more",
-                       trial, state, statistics_text(counts), statistics_text(stats_expected)));
-    end
-    if (extra == 0 || plain == 0)
-      fail($sformatf("flush trials: %0d started a plateau after the flush, %0d did not, expected both outcomes", extra,
-                     plain));
-    else
-      note($sformatf("flush trials: %0d of %0d started a plateau after the flush", extra, FLUSH_TRIALS));
-
-    // Flush again, so that the sample index counts from line 0 of the next play
-    halt_samples();
-    sample_reset_pulse();
-    repeat (8) @(posedge clk_sample);
-  endtask
-
   // APB reset alone, in each cycle of a write, while a stream runs
   task automatic run_reset_apb();
     int id;
@@ -2826,12 +2748,14 @@
     fail($sformatf("timed trial: no pclk and clk_sample edges found %0d core cycles apart", cycles));
   endtask
 
-  // Find a clk_sample edge two periods ahead at the fixed phase, in a core cycle of the given frame phase
-  task automatic plan_sample_edge(input int residue, output real sample_time);
+  // Find a clk_sample edge two periods ahead at the fixed phase, in a core cycle of the given frame phase.
+  // A lower phase_high_ns narrows the phase, for trials whose effect spans many sample edges.
+  task automatic plan_sample_edge(input int residue, output real sample_time,
+                                  input real phase_high_ns = SAMPLE_PHASE_HIGH_NS);
     for (int tries = 0; tries < PLAN_LIMIT; tries++) begin
       @(posedge clk_sample);
       sample_time = $realtime + 2.0 * sample_period_ns;
-      if (sample_edge_placed(sample_time, residue))
+      if (sample_edge_placed(sample_time, residue) && core_phase(sample_time) <= phase_high_ns)
         return;
     end
     fail($sformatf("timed trial: no clk_sample edge found in frame phase %0d", residue));
@@ -2854,6 +2778,169 @@
     fail("timed trial: no clk_sample edge found for the last line");
   endtask
 
+  // Flushes with the L-STF still flowing, by a sample reset captured in each phase of the frame or by a
+  // FIFO overflow that meets the steps in each phase, with ENABLE set and clear. A plateau test registered
+  // before the flush must not start a plateau after it.
+  localparam int FLUSH_BY_RESET = 0;
+  localparam int FLUSH_BY_OVERFLOW = 1;
+  localparam int FLUSH_TRIALS_ENABLED = 6;
+  localparam int FLUSH_TRIALS = 9;
+  localparam int FLUSH_PLAY_LINES = 2000;
+  localparam int FLUSH_CHECK_LINES = 20;
+  localparam int OVERFLOW_LEAD_LINES = 9;
+  localparam int OVERFLOW_STEP_LINES = 5;
+  localparam int OVERFLOW_GAP_LINES = 3;
+  localparam int OVERFLOW_PLAY_LINES = 12;
+
+  // Plan the overflow trial's edge 0.25 to 0.265 ns after a core edge. Its effect spans about 20 sample
+  // edges, and across this narrow window none of the next 60 sample edges changes its core cycle, so that
+  // every trial in a frame phase follows the same sequence of cycles.
+  localparam real OVERFLOW_PHASE_HIGH_NS = 0.265;
+
+  task automatic flush_with_tests_in_flight(input int id, input int source);
+    string kind;
+    int started;
+    kind = (source == FLUSH_BY_RESET) ? "sample reset" : "FIFO overflow";
+    note($sformatf("flushes by %s with the L-STF flowing", kind));
+    started = 0;
+    for (int trial = 0; trial < FLUSH_TRIALS; trial++) begin
+      bit enabled;
+      int first;
+      int state;
+      int rest_state;
+      logic [31:0] sticky;
+      logic [31:0] status;
+      statistics_t counts;
+      string label;
+      enabled = trial < FLUSH_TRIALS_ENABLED;
+      rest_state = enabled ? STATE_SEARCH : STATE_IDLE;
+      sticky = (source == FLUSH_BY_OVERFLOW) ? STATUS_FIFO_OVF : 32'h0;
+      label = $sformatf("flush trial %0d (%s, frame phase %0d, ENABLE %0d)", trial, kind, trial % 3, enabled);
+
+      // Play the middle of the L-STF after a flush
+      halt_samples();
+      sample_reset_pulse();
+      repeat (8) @(posedge clk_sample);
+      reg_write(REG_CTRL, enabled ? CTRL_ENABLE : 32'h0);
+      first = cases[id].t1[0] - GI2_LENGTH - STF_LENGTH + STF_SKIP;
+      start_samples(first, first + FLUSH_PLAY_LINES);
+      if (enabled) begin
+        wait_state(STATE_PLATEAU, 10, "plateau before a flush with the L-STF flowing");
+        stats_expected.plateau++;
+        stats_expected.miss++;
+      end else
+        wait_lines(first + PLATEAU_LEAD_LINES);
+
+      if (source == FLUSH_BY_RESET)
+        reset_with_tests_in_flight(trial % 3);
+      else
+        overflow_with_tests_in_flight(trial % 3, first + FLUSH_PLAY_LINES);
+      repeat (8) @(posedge clk_sample);
+
+      // Read the outcome once the samples have stopped
+      read_state(state, status);
+      read_statistics(counts);
+      if (enabled && state == STATE_PLATEAU && counts.plateau == stats_expected.plateau + 1
+          && counts.start == stats_expected.start && counts.miss == stats_expected.miss) begin
+        started++;
+        fail($sformatf("%s: a test registered before the flush started a plateau after it, %s", label,
+                       statistics_text(counts)));
+
+        // The first test after the flush fails and ends that plateau as a miss
+        stats_expected.plateau++;
+        stats_expected.miss++;
+      end else begin
+        if (state != rest_state || (status & 32'h700) != sticky)
+          fail($sformatf("%s: STATUS %h, expected STATE %0d and sticky bits %h", label, status, rest_state,
+                         sticky));
+        if (counts.plateau != stats_expected.plateau || counts.start != stats_expected.start
+            || counts.miss != stats_expected.miss)
+          fail($sformatf("%s: counters hold %s, expected %s", label, statistics_text(counts),
+                         statistics_text(stats_expected)));
+        if (counts.plateau != counts.start + counts.miss)
+          fail($sformatf("%s: STATE %0d with STAT_PLATEAU %0d, not STAT_START %0d + STAT_MISS %0d", label,
+                         state, counts.plateau, counts.start, counts.miss));
+        note($sformatf("%s: STATE %0d, %s", label, state, statistics_text(counts)));
+      end
+      if (sticky != 0)
+        reg_write(REG_STATUS, sticky);
+
+      // Play on, so that the tests of samples written after the flush fail while the fill holds P at zero
+      first = drive_line;
+      start_samples(first, first + FLUSH_CHECK_LINES);
+      wait_lines(first + FLUSH_CHECK_LINES);
+      repeat (64) @(posedge clk_core);
+      check_status(rest_state, 0, {label, ", after the lines that followed it"});
+      check_statistics(stats_expected, {label, ", after the lines that followed it"});
+    end
+    if (started != 0)
+      fail($sformatf("flushes by %s: %0d of %0d trials started a plateau after the flush, expected none", kind,
+                     started, FLUSH_TRIALS_ENABLED));
+    else
+      note($sformatf("flushes by %s: no plateau started after the flush in %0d trials", kind, FLUSH_TRIALS));
+
+    // Flush again with ENABLE set, so that the sample index counts from line 0 of the next play
+    reg_write(REG_CTRL, CTRL_ENABLE);
+    halt_samples();
+    sample_reset_pulse();
+    repeat (8) @(posedge clk_sample);
+  endtask
+
+  // Capture a sample reset at a planned edge while the samples still flow
+  task automatic reset_with_tests_in_flight(input int residue);
+    real sample_time;
+    real captured;
+    plan_sample_edge(residue, sample_time);
+    #(sample_time - sample_period_ns / 2.0 - $realtime);
+    rst_sample_n = 1'b0;
+    halt_now();
+    @(posedge clk_sample);
+    captured = $realtime;
+    repeat (RESET_CYCLES - 1) @(posedge clk_sample);
+    #(HOLD_NS);
+    rst_sample_n = 1'b1;
+    if (captured - sample_time > 0.001 || sample_time - captured > 0.001)
+      fail($sformatf("flush trial: sample reset captured at %0.3f ns, planned %0.3f ns", captured, sample_time));
+  endtask
+
+  // Stop the samples with the last line at the fixed phase, so that every FIFO keeps the same number, and
+  // give lanes 0, 2 and 3 a lead of a few lines that lane 1 misses. No step runs meanwhile, because lane 1
+  // holds fewer than three. All four chains then play on from a planned edge, and the steps run on again.
+  // Lane 1 then misses a few more lines, so that the other lanes take more than their 16 entries while the
+  // tests of the last steps are still in flight.
+  task automatic overflow_with_tests_in_flight(input int residue, input int stop);
+    real sample_time;
+    real resumed;
+    plan_sample_edge(FRAME_RESIDUE, sample_time);
+    #(sample_time + sample_period_ns / 2.0 - $realtime);
+    halt_now();
+    repeat (32) @(posedge clk_core);
+
+    @(negedge clk_sample);
+    drive_mask = 4'b1101;
+    resume_now(stop);
+    repeat (OVERFLOW_LEAD_LINES) @(posedge clk_sample);
+    @(negedge clk_sample);
+    halt_now();
+
+    plan_sample_edge(residue, sample_time, OVERFLOW_PHASE_HIGH_NS);
+    #(sample_time - sample_period_ns / 2.0 - $realtime);
+    drive_mask = 4'b1111;
+    resume_now(stop);
+    @(posedge clk_sample);
+    resumed = $realtime;
+    repeat (OVERFLOW_STEP_LINES - 1) @(posedge clk_sample);
+    @(negedge clk_sample);
+    drive_mask = 4'b1101;
+    repeat (OVERFLOW_GAP_LINES) @(negedge clk_sample);
+    drive_mask = 4'b1111;
+    repeat (OVERFLOW_PLAY_LINES) @(posedge clk_sample);
+    @(negedge clk_sample);
+    halt_now();
+    if (resumed - sample_time > 0.001 || sample_time - resumed > 0.001)
+      fail($sformatf("flush trial: samples resumed at %0.3f ns, planned %0.3f ns", resumed, sample_time));
+  endtask
+
   // Start a write of byte 1 of a counter at the planned pclk edge, and play on from the planned clk_sample edge
   task automatic timed_write(input logic [11:0] address, input int lead, input real sample_time, input int stop);
     logic [31:0] unused;
@@ -3198,6 +3285,8 @@
       check_statistics(stats_expected, $sformatf("statistics after an overflow in STATE %0d", state));
       reg_write(REG_STATUS, STATUS_FIFO_OVF);
     end
+
+    flush_with_tests_in_flight(id, FLUSH_BY_OVERFLOW);
     halt_samples();
     forbid_output = 0;
   endtask
