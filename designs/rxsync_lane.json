{
  "top": "rxsync_lane",
  "files": [
    "rtl/rxsync_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/lane_autocorr.sv",
    "rtl/lane/lane_conj_multiply.sv",
    "rtl/lane/lane_derotate.sv",
    "rtl/lane/lane_ring.sv",
    "rtl/lane/lane_sample_fifo.sv",
    "rtl/lane/lane_xcorr.sv",
    "rtl/lane/rxsync_lane.sv"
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
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "sample_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxsync_lane_tb",
    "files": [
      "tb/rxsync_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=stream +verilator+error+limit+100",
      "+test=flush +verilator+error+limit+100",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100",
      "+test=overflow +verilator+error+limit+100",
      "+test=fifo +verilator+error+limit+100",
      "+test=ring +verilator+error+limit+100",
      "+test=reference +verilator+error+limit+100",
      "+test=cfo +verilator+error+limit+100"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sync.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxsync_lane.tcl",
    "sdc": [
      "constraints/rxsync_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
