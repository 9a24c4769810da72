{
  "top": "rxsync",
  "files": [
    "rtl/rxsync_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/lane_autocorr.sv",
    "rtl/lane/lane_conj_multiply.sv",
    "rtl/lane/lane_derotate.sv",
    "rtl/lane/lane_ring.sv",
    "rtl/lane/lane_sample_fifo.sv",
    "rtl/lane/lane_xcorr.sv",
    "rtl/lane/rxsync_lane.sv",
    "rtl/top/apb_frontend.sv",
    "rtl/top/cordic.sv",
    "rtl/top/cordic_stage.sv",
    "rtl/top/frame_sequencer.sv",
    "rtl/top/mrc_combine.sv",
    "rtl/top/nco.sv",
    "rtl/top/out_align_fifo.sv",
    "rtl/top/peak_tracker.sv",
    "rtl/top/reset_distribution.sv",
    "rtl/top/sync_control.sv",
    "rtl/top/sync_stats.sv",
    "rtl/top/sync_regs.sv",
    "rtl/top/vector_normalize.sv",
    "rtl/top/rxsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_sample",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxsync_tb",
    "files": [
      "tb/rxsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=reset_core +verilator+error+limit+100",
      "+test=reset_sample +verilator+error+limit+100",
      "+test=reset_apb +verilator+error+limit+100",
      "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +verilator+error+limit+100",
      "+test=backpressure +verilator+error+limit+100",
      "+test=late +verilator+error+limit+100",
      "+test=window +verilator+error+limit+100",
      "+test=registers +verilator+error+limit+100",
      "+test=ordering +verilator+error+limit+100",
      "+test=cfo +verilator+error+limit+100",
      "+test=noise +verilator+error+limit+100"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sync.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "rxsync_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxsync.tcl",
    "sdc": [
      "constraints/rxsync.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
