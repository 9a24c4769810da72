diff -ruN a/tb/rxsync_tb.sv b/tb/rxsync_tb.sv
--- a/tb/rxsync_tb.sv	2026-12-24 00:05:12.313857618 +0000
+++ b/tb/rxsync_tb.sv	2026-12-24 00:08:56.553382520 +0000
@@ -26,6 +26,9 @@
   localparam logic [11:0] REG_START = 12'h024;
   localparam logic [11:0] REG_CFO = 12'h028;
   localparam logic [11:0] REG_COARSE = 12'h02C;
+  localparam logic [11:0] REG_STAT_PLATEAU = 12'h034;
+  localparam logic [11:0] REG_STAT_START = 12'h038;
+  localparam logic [11:0] REG_STAT_MISS = 12'h03C;
   localparam logic [11:0] REG_REF = 12'h100;
 
   localparam logic [31:0] ID_VALUE = 32'h5258_5359;
@@ -38,6 +41,7 @@
 
   localparam int STATE_IDLE = 0;
   localparam int STATE_SEARCH = 1;
+  localparam int STATE_PLATEAU = 2;
   localparam int STATE_LTF = 3;
   localparam int STATE_FINE = 4;
   localparam int STATE_STREAM = 5;
@@ -61,6 +65,9 @@
   localparam int SYMBOL_LENGTH = 1024;
   localparam int FINE_LENGTH = 384;
   localparam int FINE_END = SYMBOL_LENGTH + FINE_LENGTH;
+  localparam int STF_LENGTH = 2560;
+  localparam int GI2_LENGTH = 512;
+  localparam int STF_SKIP = 300;
   localparam int BACKLOG_MARGIN = 32;
   localparam int DROP_LIMIT = 16;
   localparam int THETA_TOLERANCE_25DB = 48;
@@ -72,6 +79,10 @@
   localparam real APB_PERIOD_NS = 10.0;
   localparam real PI = 3.14159265358979323846;
   localparam real HOLD_NS = 0.05;
+  localparam logic [31:0] THRESH_RESET = 32'h0000_E680;
+  localparam logic [31:0] THRESH_LOW_SNR = 32'h0000_A080;
+  localparam int STAT_ROWS = 4;
+  localparam int COUNT_LIMIT = 16'hFFFF;
 
   // Clocks, resets and ports
   logic clk_core = 1'b0;
@@ -219,10 +230,19 @@
   end
 
   int core_cycle = 0;
+  real sample_edge_ns = 0.0;
+  real sample_period_ns = SAMPLE_PERIOD_NS;
 
   always @(posedge clk_core)
     core_cycle <= core_cycle + 1;
 
+  // Measure the sample period, which the simulator's time precision rounds
+  always @(posedge clk_sample) begin
+    if (sample_edge_ns > 0.0)
+      sample_period_ns = $realtime - sample_edge_ns;
+    sample_edge_ns = $realtime;
+  end
+
   // Stop a run that hangs or floods
   initial begin
     #1;
@@ -245,6 +265,7 @@
   logic [95:0] sample_mem [MEM_LINES];
   int line_cycle [MEM_LINES];
   logic [31:0] exp_mem [64];
+  logic [31:0] stat_mem [1 + 5 * STAT_ROWS];
   logic [31:0] ref_mem [16];
   logic [31:0] ref_words [16];
   logic [31:0] ref_offset;
@@ -259,6 +280,12 @@
     int theta [MAX_PACKETS];
     int theta_model [MAX_PACKETS];
     int edge_model [MAX_PACKETS];
+    int stat_rows;
+    logic [31:0] stat_thresh [STAT_ROWS];
+    int stat_length [STAT_ROWS];
+    int stat_plateau [STAT_ROWS];
+    int stat_start [STAT_ROWS];
+    int stat_miss [STAT_ROWS];
   } case_t;
 
   case_t cases [MAX_CASES];
@@ -323,6 +350,7 @@
       cases[id].theta_model[p] = theta_of(exp_mem[5 + 5 * p]);
       cases[id].edge_model[p] = base + int'(exp_mem[6 + 5 * p]);
     end
+    load_statistics(id, name);
     case_count++;
     mem_used = base + length + 1;
     note($sformatf("case %s: %0d samples at line %0d, %0d packets", name, length, base, packets));
@@ -332,6 +360,32 @@
                      cases[id].theta_model[p], cases[id].edge_model[p] - base));
   endtask
 
+  // Read the model's statistics rows: THRESH, STREAM_LEN and the three counts of the whole case
+  task automatic load_statistics(input int id, input string name);
+    string path;
+    int rows;
+    path = {"tests/cases/", name, ".stats"};
+    for (int i = 0; i < 1 + 5 * STAT_ROWS; i++)
+      stat_mem[i] = 32'hFFFF_FFFF;
+    $readmemh(path, stat_mem);
+    rows = int'(stat_mem[0]);
+    if ($isunknown(stat_mem[0]) || rows < 1 || rows > STAT_ROWS || stat_mem[5 * rows] === 32'hFFFF_FFFF) begin
+      fail($sformatf("case %s: %s missing or unreadable", name, path));
+      rows = 0;
+    end
+    cases[id].stat_rows = rows;
+    for (int r = 0; r < rows; r++) begin
+      cases[id].stat_thresh[r] = stat_mem[1 + 5 * r];
+      cases[id].stat_length[r] = int'(stat_mem[2 + 5 * r]);
+      cases[id].stat_plateau[r] = int'(stat_mem[3 + 5 * r]);
+      cases[id].stat_start[r] = int'(stat_mem[4 + 5 * r]);
+      cases[id].stat_miss[r] = int'(stat_mem[5 + 5 * r]);
+      note($sformatf("  statistics with THRESH %h, STREAM_LEN %0d: %0d plateaus, %0d starts, %0d misses",
+                     cases[id].stat_thresh[r], cases[id].stat_length[r], cases[id].stat_plateau[r],
+                     cases[id].stat_start[r], cases[id].stat_miss[r]));
+    end
+  endtask
+
   task automatic load_reference();
     string path;
     path = $sformatf("tests/cases/ref_taps_%0d.hex", XCORR_TAPS);
@@ -1362,6 +1416,67 @@
     end
   endtask
 
+  // Detection statistics
+  typedef struct {
+    int plateau;
+    int start;
+    int miss;
+  } statistics_t;
+
+  statistics_t stats_expected = '{0, 0, 0};
+
+  function automatic string statistics_text(statistics_t counts);
+    return $sformatf("%0d plateaus, %0d starts, %0d misses", counts.plateau, counts.start, counts.miss);
+  endfunction
+
+  // Add the model's counts of a whole case, played from line 0 after a flush, to the expected counts
+  function automatic void expect_statistics(int id, logic [31:0] thresh, int stream_length);
+    for (int r = 0; r < cases[id].stat_rows; r++)
+      if (cases[id].stat_thresh[r] == thresh && cases[id].stat_length[r] == stream_length) begin
+        stats_expected.plateau += cases[id].stat_plateau[r];
+        stats_expected.start += cases[id].stat_start[r];
+        stats_expected.miss += cases[id].stat_miss[r];
+        return;
+      end
+    fail($sformatf("case %s: no statistics row for THRESH %h and STREAM_LEN %0d", cases[id].name, thresh,
+                   stream_length));
+  endfunction
+
+  task automatic read_counter(input logic [11:0] address, output int value);
+    logic [31:0] data;
+    reg_read(address, data);
+    if (data[31:16] != 0)
+      fail($sformatf("statistics counter %h reads %h, bits 31:16 not zero", address, data));
+    value = int'(data[15:0]);
+  endtask
+
+  task automatic read_statistics(output statistics_t counts);
+    read_counter(REG_STAT_PLATEAU, counts.plateau);
+    read_counter(REG_STAT_START, counts.start);
+    read_counter(REG_STAT_MISS, counts.miss);
+  endtask
+
+  // Compare the counters with the expected counts. With the control at rest and no counter written or
+  // stopped, every plateau found has ended as a start or a miss.
+  task automatic check_statistics(input statistics_t expected, input string label, input bit balanced = 1);
+    statistics_t counts;
+    read_statistics(counts);
+    if (counts.plateau != expected.plateau || counts.start != expected.start || counts.miss != expected.miss)
+      fail($sformatf("%s: counters hold %s, expected %s", label, statistics_text(counts),
+                     statistics_text(expected)));
+    else
+      note($sformatf("%s: %s", label, statistics_text(counts)));
+    if (balanced && counts.plateau != counts.start + counts.miss)
+      fail($sformatf("%s: STAT_PLATEAU %0d is not STAT_START %0d + STAT_MISS %0d", label, counts.plateau,
+                     counts.start, counts.miss));
+  endtask
+
+  task automatic write_statistics(input statistics_t counts);
+    reg_write(REG_STAT_PLATEAU, counts.plateau);
+    reg_write(REG_STAT_START, counts.start);
+    reg_write(REG_STAT_MISS, counts.miss);
+  endtask
+
   // Control outputs must be known after reset
   function automatic void check_outputs(string label, bit expect_idle);
     if ($isunknown({out_valid, sb_valid, pready, pslverr}))
@@ -1501,6 +1616,10 @@
     start_samples(cases[id].base, cases[id].base + cases[id].length);
     wait_closed(cases[id].packets, 150.0, "workload");
     check_status(STATE_SEARCH, 0, "workload end");
+    wait_lines(cases[id].base + cases[id].length);
+    repeat (200) @(posedge clk_core);
+    expect_statistics(id, THRESH_RESET, 11500);
+    check_statistics(stats_expected, "statistics after workload");
 
     worst = 0.0;
     for (int s = 0; s < stream_count; s++) begin
@@ -1533,6 +1652,8 @@
     expect_packet(id, 0, DEFAULT_BACKOFF, 0, REASON_ANY, 25.0);
     start_samples(cases[id].base, cases[id].base + cases[id].length);
     wait_words(0, 300, 30.0, "reset_core");
+    reg_write(REG_STAT_MISS, 32'h0000_5A5A);
+    check_statistics('{1, 1, 16'h5A5A}, "statistics before the core reset", 0);
 
     note("core reset in mid-stream");
     fork
@@ -1573,19 +1694,25 @@
     reg_check(REG_CFO, 32'h0, "CFO after the core reset");
     for (int w = 0; w < REF_WORDS; w++)
       reg_check(REG_REF + 12'(4 * w), 32'h0, "REF after the core reset");
+    check_statistics('{0, 0, 0}, "statistics after the core reset");
     check_status(STATE_IDLE, 0, "after the core reset");
 
     configure(400);
     expect_packet(id, 0, DEFAULT_BACKOFF, 400, REASON_LENGTH, 25.0);
     wait_closed(1, 40.0, "reset_core");
     check_status(STATE_SEARCH, 0, "reset_core end");
+
+    // The model finds no other plateau in the case, and a later re-arm searches fewer lines
+    wait_lines(cases[id].base + cases[id].length);
+    repeat (200) @(posedge clk_core);
+    check_statistics('{1, 1, 0}, "statistics after the packet");
   endtask
 
   // Sample reset alone in mid-stream, with an APB read in flight
   task automatic run_reset_sample();
     int id;
     bit apb_finished;
-    watchdog_us = 60.0;
+    watchdog_us = 100.0;
     load_reference();
     load_case("cfo_neg", id);
     power_up();
@@ -1593,6 +1720,7 @@
     expect_packet(id, 0, DEFAULT_BACKOFF, 0, REASON_FLUSH, 25.0);
     start_samples(cases[id].base, cases[id].base + cases[id].length);
     wait_words(0, 300, 30.0, "reset_sample");
+    check_statistics('{1, 1, 0}, "statistics in the stream");
 
     note("sample reset in mid-stream, APB read of MIN_POWER in flight");
     apb_finished = 0;
@@ -1625,6 +1753,7 @@
     wait (apb_finished);
     reg_write(REG_STREAM_LEN, 300);
     wait_closed(1, 5.0, "flush end word");
+    check_statistics('{1, 1, 0}, "statistics after the flush of the stream");
 
     // Check that the registers keep their values
     reg_check(REG_CTRL, CTRL_ENABLE, "CTRL after the sample reset");
@@ -1635,6 +1764,38 @@
 
     wait_closed(2, 40.0, "reset_sample");
     check_status(STATE_SEARCH, 0, "reset_sample end");
+    wait_lines(cases[id].base + cases[id].length);
+    repeat (200) @(posedge clk_core);
+    stats_expected = '{2, 2, 0};
+    check_statistics(stats_expected, "statistics after the second stream");
+
+    // A flush ends a plateau, an LTF search and a fine-CFO step as misses, and clears no counter
+    for (int state = STATE_PLATEAU; state <= STATE_FINE; state++) begin
+      halt_samples();
+      sample_reset_pulse();
+      repeat (8) @(posedge clk_sample);
+      check_statistics(stats_expected, "statistics after a flush in search");
+      start_samples(cases[id].base, cases[id].base + cases[id].length);
+      wait_state(state, 20, "state before the sample reset");
+      note($sformatf("sample reset in STATE %0d", state));
+      drain_samples();
+      sample_reset_pulse();
+      repeat (8) @(posedge clk_sample);
+      check_status(STATE_SEARCH, 0, "after the sample reset");
+      stats_expected.plateau++;
+      stats_expected.miss++;
+      check_statistics(stats_expected, $sformatf("statistics after a sample reset in STATE %0d", state));
+    end
+
+    note("the packet once more after the flushes");
+    expect_packet(id, 0, DEFAULT_BACKOFF, 300, REASON_LENGTH, 25.0);
+    start_samples(cases[id].base, cases[id].base + cases[id].length);
+    wait_closed(3, 40.0, "packet after the flushes");
+    wait_lines(cases[id].base + cases[id].length);
+    repeat (200) @(posedge clk_core);
+    stats_expected.plateau++;
+    stats_expected.start++;
+    check_statistics(stats_expected, "statistics at the end");
   endtask
 
   // APB reset alone, in each cycle of a write, while a stream runs
@@ -1654,6 +1815,7 @@
     expect_packet(id, 0, DEFAULT_BACKOFF, 0, REASON_STOP, 25.0);
     start_samples(cases[id].base, cases[id].base + cases[id].length);
     wait_words(0, 100, 30.0, "reset_apb");
+    reg_write(REG_STAT_MISS, 32'h0000_0123);
 
     old_value = 32'h0000_0100;
     for (int cycle = 0; cycle < 8; cycle++) begin
@@ -1689,6 +1851,7 @@
       reg_check(REG_REF_OFFSET, ref_offset, "REF_OFFSET after the APB reset");
       reg_check(REG_STREAM_LEN, 32'h0, "STREAM_LEN after the APB reset");
       reg_check(REG_CTRL, CTRL_ENABLE, "CTRL after the APB reset");
+      check_statistics('{1, 1, 16'h0123}, "statistics after the APB reset", 0);
     end
     reg_write(REG_MIN_POWER, 32'h100);
 
@@ -1766,8 +1929,10 @@
       reg_check(REG_MIN_POWER, 32'h100, "MIN_POWER after all resets");
       reg_check(REG_REF, 32'h0, "REF[0] after all resets");
       check_status(STATE_IDLE, 0, "after all resets");
+      check_statistics('{0, 0, 0}, "statistics after all resets");
       reg_write(REG_WINDOW, 32'h0000_0011);
       reg_check(REG_WINDOW, 32'h0000_0011, "WINDOW written after all resets");
+      write_statistics('{trial + 1, 16'h0100 + trial, 16'hFF00 + trial});
     end
 
     note("packet after the last reset, samples from the first cycle after the release");
@@ -1776,6 +1941,9 @@
     expect_packet(id, 0, DEFAULT_BACKOFF, 300, REASON_LENGTH, 25.0);
     wait_closed(1, 40.0, "reset_all");
     check_status(STATE_SEARCH, 0, "reset_all end");
+    wait_lines(cases[id].base + cases[id].length);
+    repeat (200) @(posedge clk_core);
+    check_statistics('{1, 1, 0}, "statistics after the packet");
   endtask
 
   // Output held until the ring overruns, sideband held over two streams, new starts over a held output
@@ -1932,6 +2100,10 @@
     start_samples(cases[id].base, cases[id].base + cases[id].length);
     wait_closed(1, 30.0, "late");
     check_status(STATE_SEARCH, 0, "late end");
+    wait_lines(cases[id].base + cases[id].length);
+    repeat (200) @(posedge clk_core);
+    expect_statistics(id, THRESH_RESET, 200);
+    check_statistics(stats_expected, "statistics after late");
   endtask
 
   // True peak just inside and just outside the search window with all chains, far outside it with chain 0 or 1
@@ -2003,6 +2175,8 @@
     // second one, lower by less than one tap's share, on another chain. Every
     // chain is strong in one packet and weak in another.
     note("two synthetic peaks on two chains, less than one tap apart");
+    read_statistics(stats_expected);
+    check_statistics(stats_expected, "statistics after the window trials");
     reg_write(REG_CTRL, 0);
     reg_write(REG_WINDOW, DEFAULT_WINDOW);
     configure(200, XCORR_REF_OFFSET - int'(ref_offset));
@@ -2013,17 +2187,27 @@
     start_samples(cases[xcorr].base, cases[xcorr].base + cases[xcorr].length);
     wait_closed(8 + cases[xcorr].packets, 100.0, "xcorr");
     check_status(STATE_SEARCH, 0, "window end");
+
+    // The leads between the packets hold short plateaus, which end as misses
+    wait_lines(cases[xcorr].base + cases[xcorr].length);
+    repeat (200) @(posedge clk_core);
+    expect_statistics(xcorr, THRESH_RESET, 200);
+    check_statistics(stats_expected, "statistics after xcorr");
   endtask
 
   // Register access, reset values, strobes, and accesses during a core reset
   task automatic run_registers();
+    int id;
     logic [31:0] data;
     logic error;
     bit done;
-    logic [11:0] unlisted [6];
-    watchdog_us = 60.0;
+    logic [11:0] unlisted [7];
+    logic [11:0] counters [3];
+    watchdog_us = 150.0;
     load_reference();
+    load_case("cfo_pos", id);
     power_up();
+    counters = '{REG_STAT_PLATEAU, REG_STAT_START, REG_STAT_MISS};
 
     note("reset values");
     reg_check(REG_ID, ID_VALUE, "ID");
@@ -2038,6 +2222,8 @@
     reg_check(REG_START, 32'h0, "START");
     reg_check(REG_CFO, 32'h0, "CFO");
     reg_check(REG_COARSE, 32'h0, "COARSE");
+    foreach (counters[c])
+      reg_check(counters[c], 32'h0, "statistics counter");
     for (int w = 0; w < REF_WORDS; w++)
       reg_check(REG_REF + 12'(4 * w), 32'h0, "REF");
 
@@ -2070,6 +2256,28 @@
     reg_write(REG_STREAM_LEN, 32'h0012_3456, 4'b0000);
     reg_check(REG_STREAM_LEN, 32'h00FF_FFFF, "STREAM_LEN with no strobe");
 
+    note("statistics counters: width, address and byte strobes");
+    foreach (counters[c]) begin
+      reg_write(counters[c], 32'hFFFF_FFFF);
+      reg_check(counters[c], 32'h0000_FFFF, "statistics counter all ones");
+    end
+    foreach (counters[c])
+      reg_write(counters[c], 32'h0000_1111 * (c + 1));
+    foreach (counters[c])
+      reg_check(counters[c], 32'h0000_1111 * (c + 1), "statistics counter, each its own value");
+    foreach (counters[c]) begin
+      reg_write(counters[c], 32'h0);
+      reg_write(counters[c], 32'hA1B2_C3D4, 4'b0001);
+      reg_check(counters[c], 32'h0000_00D4, "statistics counter with strobe 0001");
+      reg_write(counters[c], 32'h5E6F_7A8B, 4'b1110);
+      reg_check(counters[c], 32'h0000_7AD4, "statistics counter with strobes 1110");
+      reg_write(counters[c], 32'hFFFF_FFFF, 4'b1100);
+      reg_check(counters[c], 32'h0000_7AD4, "statistics counter with strobes 1100");
+      reg_write(counters[c], 32'h0000_0000, 4'b0000);
+      reg_check(counters[c], 32'h0000_7AD4, "statistics counter with no strobe");
+      reg_write(counters[c], 32'h0000_3C00 + c, 4'b0011);
+    end
+
     note("read-only and unlisted addresses");
     reg_write(REG_ID, 32'h0);
     reg_check(REG_ID, ID_VALUE, "ID after a write");
@@ -2081,11 +2289,13 @@
     reg_check(REG_COARSE, 32'h0, "COARSE after a write");
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_check(REG_STATUS, 32'h0, "STATUS after a write of ones");
-    unlisted = '{12'h030, 12'h0FC, 12'h100 + 12'(4 * REF_WORDS), 12'h1F0, 12'h800, 12'hFFC};
+    unlisted = '{12'h030, 12'h040, 12'h0FC, 12'h100 + 12'(4 * REF_WORDS), 12'h1F0, 12'h800, 12'hFFC};
     foreach (unlisted[i]) begin
       reg_write(unlisted[i], 32'hFFFF_FFFF);
       reg_check(unlisted[i], 32'h0, "unlisted address");
     end
+    foreach (counters[c])
+      reg_check(counters[c], 32'h0000_3C00 + c, "statistics counter after writes elsewhere");
 
     note("accesses during a core reset end with pslverr");
     reg_write(REG_WINDOW, 32'h0000_0021);
@@ -2103,6 +2313,9 @@
     apb_access(1'b0, REG_ID, '0, 4'h0, data, error, done);
     if (!done || error !== 1'b1 || data !== 32'h0)
       fail($sformatf("read of ID during the core reset: done %b pslverr %b data %h", done, error, data));
+    apb_access(1'b1, REG_STAT_MISS, 32'h0000_0077, 4'hF, data, error, done);
+    if (!done || error !== 1'b1)
+      fail($sformatf("write of STAT_MISS during the core reset: done %b pslverr %b", done, error));
     if (out_valid !== 1'b0 || sb_valid !== 1'b0)
       fail("out_valid or sb_valid high during the core reset");
     @(posedge clk_core);
@@ -2118,12 +2331,229 @@
     reg_check(REG_STREAM_LEN, 32'h0, "STREAM_LEN after the core reset");
     for (int w = 0; w < REF_WORDS; w++)
       reg_check(REG_REF + 12'(4 * w), 32'h0, "REF after the core reset");
+    foreach (counters[c])
+      reg_check(counters[c], 32'h0, "statistics counter after the core reset");
 
     note("reference load");
     for (int w = 0; w < REF_WORDS; w++)
       reg_write(REG_REF + 12'(4 * w), ref_words[w]);
     for (int w = 0; w < REF_WORDS; w++)
       reg_check(REG_REF + 12'(4 * w), ref_words[w], "REF loaded");
+
+    statistics_with_traffic(id);
+  endtask
+
+  // Saturation at 0xFFFF, and writes that meet a count
+  task automatic statistics_with_traffic(input int id);
+    int trials;
+    int plateau_start;
+    statistics_t counts;
+    configure(200);
+
+    // Every trial finds one plateau, so STAT_PLATEAU passes 0xFFFE and stops at 0xFFFF
+    note("writes of STAT_MISS against the miss of a flushed plateau");
+    reg_write(REG_STAT_PLATEAU, 32'h0000_FFF0);
+    write_meets_count(id, trials);
+    read_counter(REG_STAT_PLATEAU, counts.plateau);
+    plateau_start = 16'hFFF0 + trials;
+    if (plateau_start > COUNT_LIMIT)
+      plateau_start = COUNT_LIMIT;
+    if (counts.plateau != plateau_start)
+      fail($sformatf("STAT_PLATEAU %h after %0d plateaus from 0xFFF0, expected %h", counts.plateau, trials,
+                     plateau_start));
+    else
+      note($sformatf("STAT_PLATEAU %h after %0d plateaus from 0xFFF0", counts.plateau, trials));
+
+    note("STAT_MISS from 0xFFFE, two misses");
+    reg_write(REG_STAT_MISS, 32'h0000_FFFE);
+    repeat (2) begin
+      flush_plateau(id);
+      reg_check(REG_STAT_MISS, COUNT_LIMIT, "STAT_MISS after a miss from 0xFFFE or 0xFFFF");
+    end
+
+    note("STAT_START from 0xFFFE, two starts");
+    reg_write(REG_STAT_START, 32'h0000_FFFE);
+    for (int p = 0; p < 2; p++) begin
+      halt_samples();
+      sample_reset_pulse();
+      repeat (8) @(posedge clk_sample);
+      expect_packet(id, 0, DEFAULT_BACKOFF, 200, REASON_LENGTH, 25.0);
+      start_samples(cases[id].base, cases[id].t1[0] + FINE_END + 600);
+      wait_closed(p + 1, 30.0, "start near the counter's end");
+      read_statistics(counts);
+      if (counts.plateau != COUNT_LIMIT || counts.start != COUNT_LIMIT || counts.miss != COUNT_LIMIT)
+        fail($sformatf("after start %0d from STAT_START 0xFFFE: %s, all expected at 65535", p,
+                       statistics_text(counts)));
+      else
+        note($sformatf("after start %0d from STAT_START 0xFFFE: %s", p, statistics_text(counts)));
+    end
+    halt_samples();
+  endtask
+
+  // A write of byte 1 of STAT_MISS, with the counter at 0x00FF, against the miss that a sample reset
+  // causes in a plateau. Count first, same cycle and write first give three different values.
+  localparam logic [31:0] MEET_BEFORE = 32'h0000_00FF;
+  localparam logic [31:0] MEET_DATA = 32'h0000_1200;
+  localparam logic [31:0] MEET_COUNT_FIRST = 32'h0000_1200;
+  localparam logic [31:0] MEET_SAME_CYCLE = 32'h0000_12FF;
+  localparam logic [31:0] MEET_WRITE_FIRST = 32'h0000_1300;
+  localparam int ORDER_COUNT_FIRST = -1;
+  localparam int ORDER_SAME_CYCLE = 0;
+  localparam int ORDER_WRITE_FIRST = 1;
+  localparam int ORDER_ILLEGAL = 2;
+  localparam int MAX_TRIALS = 40;
+
+  // Start the write at a pclk edge and let a clk_sample edge capture the sample reset target_ns after
+  // that edge, to within the 0.3 ns that the two clocks' phases allow
+  task automatic meet_trial(input int id, input real target_ns, output int order, output real relative_ns);
+    real write_edge;
+    real capture;
+    real captured;
+    logic [31:0] value;
+    logic [31:0] unused;
+    logic error;
+    bit done;
+    int plateau_before;
+    int plateau_after;
+    reach_plateau(id);
+    drain_samples();
+    reg_write(REG_STAT_MISS, MEET_BEFORE);
+    read_counter(REG_STAT_PLATEAU, plateau_before);
+    forever begin
+      @(posedge pclk);
+      write_edge = $realtime + 3.0 * APB_PERIOD_NS;
+      capture = sample_edge_ns
+        + sample_period_ns * $floor((write_edge + target_ns - sample_edge_ns) / sample_period_ns + 0.5);
+      if (capture - (write_edge + target_ns) <= 0.32 && (write_edge + target_ns) - capture <= 0.32)
+        break;
+    end
+    fork
+      begin
+        repeat (2) @(posedge pclk);
+        apb_access(1'b1, REG_STAT_MISS, MEET_DATA, 4'b0010, unused, error, done);
+      end
+      begin
+        #(capture - sample_period_ns / 2.0 - $realtime);
+        rst_sample_n = 1'b0;
+        halt_now();
+        @(posedge clk_sample);
+        captured = $realtime;
+        repeat (RESET_CYCLES - 1) @(posedge clk_sample);
+        #(HOLD_NS);
+        rst_sample_n = 1'b1;
+      end
+    join
+    if (captured - capture > 0.001 || capture - captured > 0.001)
+      fail($sformatf("write trial: sample reset captured at %0.3f ns, planned %0.3f ns", captured, capture));
+    repeat (8) @(posedge clk_sample);
+    reg_read(REG_STAT_MISS, value);
+    read_counter(REG_STAT_PLATEAU, plateau_after);
+    if (plateau_after != plateau_before)
+      fail($sformatf("write trial: STAT_PLATEAU %h, %h before the flush", plateau_after, plateau_before));
+    relative_ns = captured - write_edge;
+    case (value)
+      MEET_COUNT_FIRST: order = ORDER_COUNT_FIRST;
+      MEET_SAME_CYCLE: order = ORDER_SAME_CYCLE;
+      MEET_WRITE_FIRST: order = ORDER_WRITE_FIRST;
+      default: begin
+        order = ORDER_ILLEGAL;
+        fail($sformatf("write trial: STAT_MISS %h after a write of byte 1 and a miss from %h, expected %h, %h or %h",
+                       value, MEET_BEFORE, MEET_COUNT_FIRST, MEET_SAME_CYCLE, MEET_WRITE_FIRST));
+      end
+    endcase
+    note($sformatf("write trial: reset captured %0.3f ns after the write's first edge, STAT_MISS %h", relative_ns,
+                   value));
+    check_status(STATE_SEARCH, 0, "after a write trial");
+  endtask
+
+  // Sweep the sample reset across the write, once a sample period and then in steps of 0.625 ns around the
+  // boundary between count first and write first, where the count must meet the write in one trial at least
+  task automatic write_meets_count(input int id, output int trials);
+    real relative [MAX_TRIALS];
+    int order [MAX_TRIALS];
+    real last_count_first;
+    real first_write_first;
+    real boundary;
+    int same_cycle;
+    trials = 0;
+    for (int step = 0; step < 18; step++) begin
+      meet_trial(id, -26.0 + step * SAMPLE_PERIOD_NS, order[trials], relative[trials]);
+      trials++;
+    end
+
+    // Place the boundary between the last count-first and the first write-first trial
+    last_count_first = -1000.0;
+    first_write_first = 1000.0;
+    for (int t = 0; t < trials; t++) begin
+      if (order[t] == ORDER_COUNT_FIRST && relative[t] > last_count_first)
+        last_count_first = relative[t];
+      if (order[t] == ORDER_WRITE_FIRST && relative[t] < first_write_first)
+        first_write_first = relative[t];
+    end
+    if (last_count_first < -999.0 || first_write_first > 999.0) begin
+      fail($sformatf("write trials: no boundary between count first and write first (last %0.3f, first %0.3f)",
+                     last_count_first, first_write_first));
+      return;
+    end
+    boundary = (last_count_first + first_write_first) / 2.0;
+    note($sformatf("write trials: boundary near %0.3f ns, fine sweep around it", boundary));
+    for (int step = -4; step <= 4; step++) begin
+      meet_trial(id, boundary + step * SAMPLE_PERIOD_NS / 5.0, order[trials], relative[trials]);
+      trials++;
+    end
+
+    // Check that the orders follow the timing and that the count met the write
+    last_count_first = -1000.0;
+    first_write_first = 1000.0;
+    same_cycle = 0;
+    for (int t = 0; t < trials; t++) begin
+      if (order[t] == ORDER_COUNT_FIRST && relative[t] > last_count_first)
+        last_count_first = relative[t];
+      if (order[t] == ORDER_WRITE_FIRST && relative[t] < first_write_first)
+        first_write_first = relative[t];
+      if (order[t] == ORDER_SAME_CYCLE)
+        same_cycle++;
+    end
+    if (last_count_first >= first_write_first)
+      fail($sformatf("write trials: count first at %0.3f ns but write first already at %0.3f ns",
+                     last_count_first, first_write_first));
+    for (int t = 0; t < trials; t++)
+      if (order[t] == ORDER_SAME_CYCLE
+          && (relative[t] <= last_count_first - core_period_ns || relative[t] >= first_write_first + core_period_ns))
+        fail($sformatf("write trials: same cycle at %0.3f ns, more than a core cycle from the boundary %0.3f..%0.3f",
+                       relative[t], last_count_first, first_write_first));
+    if (same_cycle == 0)
+      fail($sformatf("write trials: no trial met the count in its cycle (boundary %0.3f..%0.3f ns)",
+                     last_count_first, first_write_first));
+    else
+      note($sformatf("write trials: %0d of %0d met the count in its cycle, the write won", same_cycle, trials));
+  endtask
+
+  // Stop the samples and let the results in flight reach the control before a flush. A result that
+  // reaches it after the flush could start a new plateau.
+  task automatic drain_samples();
+    halt_samples();
+    repeat (32) @(posedge clk_core);
+  endtask
+
+  // Play the middle of the L-STF after a flush until the control reports a plateau
+  task automatic reach_plateau(input int id);
+    int first;
+    halt_samples();
+    sample_reset_pulse();
+    repeat (8) @(posedge clk_sample);
+    check_status(STATE_SEARCH, 0, "before a plateau");
+    first = cases[id].t1[0] - GI2_LENGTH - STF_LENGTH + STF_SKIP;
+    start_samples(first, first + 2000);
+    wait_state(STATE_PLATEAU, 10, "plateau in the L-STF");
+  endtask
+
+  task automatic flush_plateau(input int id);
+    reach_plateau(id);
+    drain_samples();
+    sample_reset_pulse();
+    repeat (8) @(posedge clk_sample);
+    check_status(STATE_SEARCH, 0, "after the flush of a plateau");
   endtask
 
   // Stop, ENABLE, BACKOFF and FIFO overflow where requests meet
@@ -2165,6 +2595,7 @@
     reg_write(REG_CTRL, CTRL_ENABLE | CTRL_STOP);
     wait_closed(1, 5.0, "stop");
     check_status(STATE_SEARCH, 0, "after the stop");
+    check_statistics('{1, 1, 0}, "statistics after the stop");
 
     note("FIFO overflow in lane 1 during a stream");
     halt_samples();
@@ -2173,6 +2604,7 @@
     expect_packet(id, 0, DEFAULT_BACKOFF, 0, REASON_FLUSH, 25.0);
     start_samples(cases[id].base, cases[id].t1[0] + FINE_END + 2000);
     wait_words(1, 200, 30.0, "ordering overflow");
+    check_statistics('{2, 2, 0}, "statistics before the overflow");
     @(negedge clk_sample);
     drive_mask = 4'b1101;
     repeat (40) @(posedge clk_sample);
@@ -2180,6 +2612,7 @@
     drive_mask = 4'b1111;
     wait_closed(2, 5.0, "overflow end word");
     check_status(STATE_SEARCH, STATUS_FIFO_OVF, "after the overflow");
+    check_statistics('{2, 2, 0}, "statistics after the overflow in a stream");
     reg_write(REG_STATUS, STATUS_FIFO_OVF);
     check_status(-1, 0, "after clearing FIFO_OVF");
 
@@ -2213,6 +2646,25 @@
     check_status(STATE_IDLE, 0, "after a packet with ENABLE clear");
     if (stream_count != 3)
       fail($sformatf("%0d start words with ENABLE clear", stream_count - 3));
+    stats_expected = '{3, 3, 0};
+    check_statistics(stats_expected, "statistics after a packet with ENABLE clear");
+
+    // ENABLE cleared in a plateau, an LTF search and a fine-CFO step ends each as a miss
+    for (int state = STATE_PLATEAU; state <= STATE_FINE; state++) begin
+      halt_samples();
+      sample_reset_pulse();
+      repeat (8) @(posedge clk_sample);
+      reg_write(REG_CTRL, CTRL_ENABLE);
+      start_samples(cases[id].base, cases[id].t1[0] + FINE_END + 600);
+      wait_state(state, 20, "state before ENABLE is cleared");
+      note($sformatf("ENABLE cleared in STATE %0d", state));
+      reg_write(REG_CTRL, 32'h0);
+      check_status(STATE_IDLE, 0, "after ENABLE clear");
+      stats_expected.plateau++;
+      stats_expected.miss++;
+      check_statistics(stats_expected, $sformatf("statistics after ENABLE clear in STATE %0d", state));
+    end
+    halt_samples();
     forbid_output = 0;
   endtask
 
@@ -2245,10 +2697,14 @@
       int id;
       id = ids[c];
       expect_packet(id, 0, DEFAULT_BACKOFF, 200, REASON_LENGTH, 25.0);
-      start_samples(cases[id].base, cases[id].t1[0] + FINE_END + 600);
+      start_samples(cases[id].base, cases[id].base + cases[id].length);
       wait_words(c, 100, 30.0, cases[id].name);
       check_decision(c, cases[id].name);
       wait_closed(c + 1, 10.0, cases[id].name);
+      wait_lines(cases[id].base + cases[id].length);
+      repeat (200) @(posedge clk_core);
+      expect_statistics(id, THRESH_RESET, 200);
+      check_statistics(stats_expected, {"statistics after ", cases[id].name});
       halt_samples();
       sample_reset_pulse();
       repeat (8) @(posedge clk_sample);
@@ -2267,6 +2723,8 @@
     end
     wait_lines(cases[rotate].base + cases[rotate].length);
     check_status(STATE_SEARCH, 0, "cfo end");
+    expect_statistics(rotate, THRESH_RESET, 200);
+    check_statistics(stats_expected, "statistics after rotate");
   endtask
 
   // Noise alone gives nothing; a packet at 10 dB is found
@@ -2286,19 +2744,38 @@
     check_status(STATE_SEARCH, 0, "after noise");
     if (stream_count != 0)
       fail("start word on noise");
+    expect_statistics(id, THRESH_RESET, 200);
+    check_statistics(stats_expected, "statistics after noise");
+
+    // The plateau metric at 10 dB stays below THRESH_EDGE 230, so the backward search finds no edge
+    note("packet at 10 dB with the reset THRESH: a plateau without an edge");
+    sample_reset_pulse();
+    repeat (8) @(posedge clk_sample);
+    start_samples(cases[low].base, cases[low].base + cases[low].length);
+    wait_lines(cases[low].base + cases[low].length);
+    repeat (200) @(posedge clk_core);
+    check_status(STATE_SEARCH, 0, "after lowsnr with the reset THRESH");
+    if (stream_count != 0)
+      fail("start word at 10 dB with THRESH_EDGE 230");
     forbid_output = 0;
+    expect_statistics(low, THRESH_RESET, 200);
+    check_statistics(stats_expected, "statistics after lowsnr with the reset THRESH");
 
     note("packet at 10 dB, THRESH_EDGE 160");
     sample_reset_pulse();
     repeat (8) @(posedge clk_sample);
     reg_write(REG_CTRL, 32'h0);
-    reg_write(REG_THRESH, 32'h0000_A080);
+    reg_write(REG_THRESH, THRESH_LOW_SNR);
     reg_write(REG_CTRL, CTRL_ENABLE);
     expect_stream("lowsnr packet 0", START_EXACT, cases[low].t1_model[0] - DEFAULT_BACKOFF, 0, 0,
                   cases[low].theta[0], theta_tolerance(10.0), REASON_LENGTH, 200);
-    start_samples(cases[low].base, cases[low].t1[0] + FINE_END + 600);
+    start_samples(cases[low].base, cases[low].base + cases[low].length);
     wait_closed(1, 30.0, "lowsnr");
     check_status(STATE_SEARCH, 0, "lowsnr end");
+    wait_lines(cases[low].base + cases[low].length);
+    repeat (200) @(posedge clk_core);
+    expect_statistics(low, THRESH_LOW_SNR, 200);
+    check_statistics(stats_expected, "statistics after lowsnr with THRESH_EDGE 160");
   endtask
 
   // Run selection
