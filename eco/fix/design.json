{
  "top": "laoag_sidx",
  "files": [
    "build/g1450/src/rtl/sidx_pkg.sv",
    "build/g1450/src/rtl/sidx_sync.sv",
    "build/g1450/src/rtl/sidx_reset_sync.sv",
    "build/g1450/src/rtl/sidx_clock_gate.sv",
    "build/g1450/src/rtl/sidx_clock_mux.sv",
    "build/g1450/src/rtl/sidx_sram_seg.sv",
    "build/g1450/src/rtl/sidx_sram_adj.sv",
    "build/g1450/src/rtl/sidx_apb.sv",
    "build/g1450/src/rtl/sidx_core_regs.sv",
    "build/g1450/src/rtl/sidx_lane_in.sv",
    "build/g1450/src/rtl/sidx_lane_ctx.sv",
    "build/g1450/src/rtl/sidx_lane_req.sv",
    "build/g1450/src/rtl/sidx_xbar_req.sv",
    "build/g1450/src/rtl/sidx_bank.sv",
    "build/g1450/src/rtl/sidx_xbar_ret.sv",
    "build/g1450/src/rtl/sidx_lane_push.sv",
    "build/g1450/src/rtl/sidx_arbiter.sv",
    "build/g1450/src/rtl/sidx_range_match.sv",
    "build/g1450/src/rtl/sidx_range_hold.sv",
    "build/g1450/src/rtl/laoag_sidx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laoag_sidx_tb",
    "files": [
      "build/g1450/src/model/sidx_model.sv",
      "build/g1450/src/tb/models/fakeram_256x128.v",
      "build/g1450/src/tb/models/fakeram7_256x32.v",
      "build/g1450/src/tb/laoag_sidx_tb.sv"
    ],
    "inc": [
      "build/g1450/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=random +seed=1",
      "+test=chains +seed=1",
      "+test=tables +seed=1",
      "+test=invalid +seed=1",
      "+test=stalls +seed=1",
      "+test=contention +seed=1",
      "+test=registers +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/g1450/src/model/sidx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/laoag_sidx_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gdesc_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Study on Design and Construction of a Special Processor for Digital Filtering",
      "Hardware Implementation of Petri Net-Based Controller with Matrix-Based Look-Up Tables"
    ]
  }
}
