// Four-state check after reset

`timescale 1ns/1ps

module rxsync_xprop_tb;

  import rxsync_pkg::XCORR_TAPS;

  localparam real CORE_PERIOD = 0.8;
  localparam real SAMPLE_PERIOD = 3.125;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int SAMPLE_LINES = 8192;
  localparam int REF_WORDS = XCORR_TAPS / 16;
  localparam int APB_TIMEOUT = 64;

  // Outputs are checked from this many cycles after the reset pin of their
  // own domain rises: two reset synchronizer stages and, in the core, two
  // distribution stages. The registers behind the outputs are still held
  // in reset during these cycles.
  localparam int CORE_SETTLE = 4;
  localparam int APB_SETTLE = 2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REF_OFFSET = 12'h014;
  localparam logic [11:0] REG_STREAM_LEN = 12'h020;
  localparam logic [11:0] REG_REF = 12'h100;

  // Declare the ports
  logic        clk_core;
  logic        clk_sample;
  logic        pclk;
  logic        rst_core_n;
  logic        rst_sample_n;
  logic        presetn;
  logic        rx0_valid;
  logic        rx1_valid;
  logic        rx2_valid;
  logic        rx3_valid;
  logic [23:0] rx0_data;
  logic [23:0] rx1_data;
  logic [23:0] rx2_data;
  logic [23:0] rx3_data;
  logic        out_valid;
  logic        out_ready;
  logic [95:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        sb_valid;
  logic        sb_ready;
  logic [47:0] sb_data;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  rxsync dut (.*);

  // Read the run length and samples
  int    core_cycles;
  string sample_file;
  logic [95:0] samples [SAMPLE_LINES];
  logic [31:0] ref_lines [REF_WORDS + 1];
  string ref_file;

  initial begin
    if (!$value$plusargs("cycles=%d", core_cycles)) core_cycles = 25000;
    if (!$value$plusargs("samples=%s", sample_file)) sample_file = "tests/cases/workload.hex";
    if (!$value$plusargs("ref=%s", ref_file)) ref_file = $sformatf("tests/cases/ref_taps_%0d.hex", XCORR_TAPS);
    for (int line = 0; line < SAMPLE_LINES; line++) samples[line] = 'x;
    for (int line = 0; line <= REF_WORDS; line++) ref_lines[line] = 'x;
    $readmemh(sample_file, samples, 0, SAMPLE_LINES - 1);
    $readmemh(ref_file, ref_lines);
    if ($isunknown(samples[SAMPLE_LINES - 1]) || $isunknown(ref_lines[REF_WORDS])) begin
      $display("XPROP FAIL: cannot read %0d lines of %s and %0d of %s",
               SAMPLE_LINES, sample_file, REF_WORDS + 1, ref_file);
      $fatal(1, "four-state check failed");
    end
    $display("xprop: %0d core cycles, samples from %s", core_cycles, sample_file);
  end

  // Start the three clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    clk_sample = 1'b0;
    #0.4;
    forever #(SAMPLE_PERIOD / 2) clk_sample = !clk_sample;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  // Hold the other inputs quiet
  initial begin
    out_ready = 1'b1;
    sb_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {rx3_valid, rx2_valid, rx1_valid, rx0_valid} = '0;
    {rx3_data, rx2_data, rx1_data, rx0_data} = '0;
  end

  // Confirm an unknown start
  initial begin
    #0.1;
    if (!$isunknown(out_valid) || !$isunknown(sb_valid) || !$isunknown(pready)) begin
      $display("XPROP FAIL: outputs are known before any clock edge, so the run is not four-state");
      $fatal(1, "four-state check failed");
    end
    $display("xprop: out_valid %b, sb_valid %b, pready %b before the first edge", out_valid, sb_valid, pready);
  end

  // Assert the resets together
  logic core_checked;
  logic apb_checked;
  int   core_count = 0;
  int   apb_count = 0;

  initial begin
    rst_core_n = 1'b0;
    core_checked = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4) rst_core_n = 1'b1;
    $display("xprop: rst_core_n released at %0.3f ns", $realtime);
    repeat (CORE_SETTLE) @(posedge clk_core);
    core_checked = 1'b1;
  end

  initial begin
    rst_sample_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_sample);
    #(SAMPLE_PERIOD / 4) rst_sample_n = 1'b1;
    $display("xprop: rst_sample_n released at %0.3f ns", $realtime);
  end

  initial begin
    presetn = 1'b0;
    apb_checked = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #(APB_PERIOD / 4) presetn = 1'b1;
    $display("xprop: presetn released at %0.3f ns", $realtime);
    repeat (APB_SETTLE) @(posedge pclk);
    apb_checked = 1'b1;
  end

  // Drive a sample every cycle
  int sample_index = 0;

  always @(posedge clk_sample) begin
    if (rst_sample_n && sample_index < SAMPLE_LINES) begin
      {rx3_valid, rx2_valid, rx1_valid, rx0_valid} <= '1;
      {rx3_data, rx2_data, rx1_data, rx0_data} <= samples[sample_index];
      sample_index <= sample_index + 1;
    end else begin
      {rx3_valid, rx2_valid, rx1_valid, rx0_valid} <= '0;
    end
  end

  // Record the first unknown
  string first_signal = "";
  int    first_cycle;
  string first_clock;
  realtime first_time;
  int    unknown_cycles = 0;

  function automatic void note_unknown(string name, string clock, int cycle);
    if (first_signal == "") begin
      first_signal = name;
      first_clock = clock;
      first_cycle = cycle;
      first_time = $realtime;
      $display("xprop: %s unknown in %s cycle %0d of the check (%0.3f ns)", name, clock, cycle, $realtime);
    end
  endfunction

  // Check the core outputs
  int out_words = 0;
  int sb_words = 0;

  always @(negedge clk_core) begin
    if (core_checked) begin
      logic bad;
      core_count++;
      bad = 1'b0;
      if ($isunknown(out_valid)) begin note_unknown("out_valid", "clk_core", core_count); bad = 1'b1; end
      if ($isunknown(out_first)) begin note_unknown("out_first", "clk_core", core_count); bad = 1'b1; end
      if ($isunknown(out_last)) begin note_unknown("out_last", "clk_core", core_count); bad = 1'b1; end
      if ($isunknown(sb_valid)) begin note_unknown("sb_valid", "clk_core", core_count); bad = 1'b1; end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin note_unknown("out_data", "clk_core", core_count); bad = 1'b1; end
      if (sb_valid === 1'b1 && $isunknown(sb_data)) begin note_unknown("sb_data", "clk_core", core_count); bad = 1'b1; end
      if (bad) unknown_cycles++;
    end
  end

  always @(posedge clk_core) begin
    if (core_checked && out_valid === 1'b1 && out_ready === 1'b1) out_words++;
    if (core_checked && sb_valid === 1'b1 && sb_ready === 1'b1) begin
      sb_words++;
      $display("xprop: sideband word %012h at core cycle %0d", sb_data, core_count);
    end
  end

  // Check the APB outputs
  always @(negedge pclk) begin
    if (apb_checked) begin
      logic bad;
      apb_count++;
      bad = 1'b0;
      if ($isunknown(pready)) begin note_unknown("pready", "pclk", apb_count); bad = 1'b1; end
      if ($isunknown(pslverr)) begin note_unknown("pslverr", "pclk", apb_count); bad = 1'b1; end
      if (pready === 1'b1 && $isunknown(prdata)) begin note_unknown("prdata", "pclk", apb_count); bad = 1'b1; end
      if (bad) unknown_cycles++;
    end
  end

  // Run one APB4 access
  int apb_errors = 0;
  int apb_timeouts = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    pstrb <= write ? 4'hf : 4'h0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT);
    if (pready !== 1'b1) begin
      apb_timeouts++;
      $display("xprop: APB access to %03h got no pready in %0d cycles", address, APB_TIMEOUT);
    end
    if (pslverr === 1'b1) apb_errors++;
    rdata = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Enable the search, then read ID and STATUS
  int reads = 0;
  logic [31:0] id_value;
  logic [31:0] status_value;

  initial begin
    logic [31:0] unused;
    wait (apb_checked === 1'b1);
    for (int word = 0; word < REF_WORDS; word++) begin
      apb_access(1'b1, REG_REF + 12'(4 * word), ref_lines[word], unused);
    end
    apb_access(1'b1, REG_REF_OFFSET, ref_lines[REF_WORDS], unused);
    apb_access(1'b1, REG_STREAM_LEN, 32'd256, unused);
    apb_access(1'b1, REG_CTRL, 32'h1, unused);
    $display("xprop: reference loaded and search enabled at %0.3f ns", $realtime);
    forever begin
      apb_access(1'b0, REG_ID, '0, id_value);
      apb_access(1'b0, REG_STATUS, '0, status_value);
      reads += 2;
    end
  end

  // Give the verdict
  initial begin
    wait (core_checked === 1'b1);
    wait (core_count >= core_cycles);
    $display("xprop: checked %0d core cycles and %0d pclk cycles", core_count, apb_count);
    $display("xprop: %0d output words, %0d sideband words, %0d APB reads (%0d errors, %0d timeouts)",
             out_words, sb_words, reads, apb_errors, apb_timeouts);
    $display("xprop: last ID %08h, last STATUS %08h", id_value, status_value);
    if (first_signal != "") begin
      $display("XPROP FAIL: %s unknown in %s cycle %0d of the check (%0.3f ns), %0d checked cycles with an unknown output",
               first_signal, first_clock, first_cycle, first_time, unknown_cycles);
      $fatal(1, "four-state check failed");
    end
    if (reads == 0 || apb_timeouts != 0) begin
      $display("XPROP FAIL: APB reads did not complete");
      $fatal(1, "four-state check failed");
    end
    if (out_words == 0 || sb_words == 0) begin
      $display("XPROP FAIL: no output or no sideband word, so out_data or sb_data went unchecked");
      $fatal(1, "four-state check failed");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
