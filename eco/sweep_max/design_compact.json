{
  "top": "cir_tracker",
  "files": [
    "build/compact/mend/source/rtl/cir_pkg.sv",
    "build/compact/mend/source/rtl/reset_sync.sv",
    "build/compact/mend/source/rtl/clock_gate.sv",
    "build/compact/mend/source/rtl/pass_through.sv",
    "build/compact/mend/source/rtl/sram_1p_512x32.sv",
    "build/compact/mend/source/rtl/sram_1p_256x32.sv",
    "build/compact/mend/source/rtl/sram_2p_512x32.sv",
    "build/compact/mend/source/rtl/sram_1p_256x16.sv",
    "build/compact/mend/source/rtl/axi_regs.sv",
    "build/compact/mend/source/rtl/lane.sv",
    "build/compact/mend/source/rtl/lane_array.sv",
    "build/compact/mend/source/rtl/reduction_tree.sv",
    "build/compact/mend/source/rtl/broadcast.sv",
    "build/compact/mend/source/rtl/capture.sv",
    "build/compact/mend/source/rtl/tap_update.sv",
    "build/compact/mend/source/rtl/sequencer.sv",
    "build/compact/mend/source/rtl/cir_tracker.sv",
    "lp/power_assertions.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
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
      "build/compact/mend/source/tb/cir_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact/mend/source/tests/cases"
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
