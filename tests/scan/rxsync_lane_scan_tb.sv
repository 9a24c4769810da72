// Lane scan shift bench

`timescale 1ns/1ps

module rxsync_lane_scan_tb;

  // Shift mode runs every clock at 10 ns
  localparam real SHIFT_PERIOD = 10.0;

  logic        shift_clock = 1'b0;
  logic        clk_core;
  logic        clk_sample;
  logic        core_reset;
  logic        sample_reset;
  logic        rx_valid;
  logic [23:0] rx_data;
  logic        cfg_write;
  logic [2:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        ctrl_frame;
  logic        ctrl_sample;
  logic        ctrl_readout;
  logic        ctrl_flush;
  logic        ctrl_fine;
  logic        ctrl_start;
  logic [10:0] ctrl_read_start;
  logic [11:0] ctrl_cos;
  logic [11:0] ctrl_sin;
  logic        corr_valid;
  logic [23:0] corr_p_i;
  logic [23:0] corr_p_q;
  logic [23:0] corr_r;
  logic [23:0] corr_x;
  logic [23:0] corr_f_i;
  logic [23:0] corr_f_q;
  logic [4:0]  corr_level;
  logic        corr_overflow;
  logic        derot_valid;
  logic [23:0] derot_data;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  rxsync_lane dut (.*);

  scan_shift_driver #(.CHAINS(4)) driver (
    .clock    (shift_clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clock both domains from the shift clock
  always #(SHIFT_PERIOD / 2) shift_clock = !shift_clock;
  assign clk_core = shift_clock;
  assign clk_sample = shift_clock;

  // Hold shift mode, with the resets off and the functional inputs quiet
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_reset = 1'b0;
    sample_reset = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ctrl_frame = 1'b0;
    ctrl_sample = 1'b0;
    ctrl_readout = 1'b0;
    ctrl_flush = 1'b0;
    ctrl_fine = 1'b0;
    ctrl_start = 1'b0;
    ctrl_read_start = '0;
    ctrl_cos = '0;
    ctrl_sin = '0;
  end

endmodule
