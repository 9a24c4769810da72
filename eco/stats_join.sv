// Statistics counters at the release 1.1 netlist

// The layout ECO joins this unit to existing nets. Every input comes from
// the QN pin of a register of release 1.1, so each is the complement of the
// RTL signal. The read data join the D pins of core_rdata[15:0], which take
// read_value when sync_regs captures a read, so the counter's bits are ORed
// in only in that cycle and only for the three counter words.
module stats_join (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [2:0]  state_n,
  input  logic        access_n,
  input  logic        access_write_n,
  input  logic [11:2] access_addr_n,
  input  logic [15:0] access_wdata_n,
  input  logic [1:0]  access_strb_n,
  input  logic [15:0] read_value,
  output logic [15:0] read_joined
);

  logic [15:0] stats_read_data;
  logic        capture;

  sync_stats u_sync_stats (
    .clk          (clk),
    .reset        (~reset_n),
    .state        (~state_n),
    .access       (~access_n),
    .access_write (~access_write_n),
    .access_addr  (~access_addr_n),
    .access_wdata (~access_wdata_n),
    .access_strb  (~access_strb_n),
    .read_data    (stats_read_data)
  );

  // Join the counter words into the captured read data
  assign capture     = ~access_n && access_write_n;
  assign read_joined = read_value | ({16{capture}} & stats_read_data);

endmodule
