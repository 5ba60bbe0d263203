{
  "top": "cir_tracker",
  "files": [
    "build/g133/mend/source/rtl/cir_pkg.sv",
    "build/g133/mend/source/rtl/reset_sync.sv",
    "build/g133/mend/source/rtl/clock_gate.sv",
    "build/g133/mend/source/rtl/pass_through.sv",
    "build/g133/mend/source/rtl/sram_1p_512x32.sv",
    "build/g133/mend/source/rtl/sram_1p_256x32.sv",
    "build/g133/mend/source/rtl/sram_2p_512x32.sv",
    "build/g133/mend/source/rtl/sram_1p_256x16.sv",
    "build/g133/mend/source/rtl/axi_regs.sv",
    "build/g133/mend/source/rtl/lane.sv",
    "build/g133/mend/source/rtl/lane_array.sv",
    "build/g133/mend/source/rtl/reduction_tree.sv",
    "build/g133/mend/source/rtl/broadcast.sv",
    "build/g133/mend/source/rtl/capture.sv",
    "build/g133/mend/source/rtl/tap_update.sv",
    "build/g133/mend/source/rtl/sequencer.sv",
    "build/g133/mend/source/rtl/cir_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "aclk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cir_tracker_tb",
    "files": [
      "build/g133/mend/source/tb/cir_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g133/mend/source/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cleared",
      "+test=pairing",
      "+test=stall_7k",
      "+test=stall_30k",
      "+test=resets",
      "+test=passthrough",
      "+test=registers",
      "+test=review",
      "+test=latency_alarm",
      "+test=sweep_hold",
      "+test=sweep_hold_last"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cir_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Integrated Multiprocessor for Matrix Algorithms (W. Marwood, University of Adelaide, 1994), sections 2.7.2 and 7.1"
    ]
  }
}
