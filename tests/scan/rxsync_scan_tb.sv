// Top scan shift bench

`timescale 1ns/1ps

module rxsync_scan_tb;

  // Shift mode runs every clock at 10 ns
  localparam real SHIFT_PERIOD = 10.0;

  logic        shift_clock = 1'b0;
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

  scan_shift_driver #(.CHAINS(19)) driver (
    .clock    (shift_clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clock every domain from the shift clock
  always #(SHIFT_PERIOD / 2) shift_clock = !shift_clock;
  assign clk_core = shift_clock;
  assign clk_sample = shift_clock;
  assign pclk = shift_clock;

  // Hold shift mode, with the resets off and the functional inputs quiet
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
    presetn = 1'b1;
    rx0_valid = 1'b0;
    rx1_valid = 1'b0;
    rx2_valid = 1'b0;
    rx3_valid = 1'b0;
    rx0_data = '0;
    rx1_data = '0;
    rx2_data = '0;
    rx3_data = '0;
    out_ready = 1'b0;
    sb_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

endmodule
