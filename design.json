{
  "top": "fofb",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/ingress.sv",
    "rtl/reference.sv",
    "rtl/bank_group.sv",
    "rtl/matrix_engine.sv",
    "rtl/control.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/prefix_adder.sv",
    "rtl/lane_multiplier.sv",
    "rtl/compensator_plane.sv",
    "rtl/compensator.sv",
    "rtl/projection.sv",
    "rtl/fast_egress.sv",
    "rtl/slow_egress.sv",
    "rtl/fofb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_slow",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_slow_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fofb_tb",
    "files": [
      "model/fofb_model.sv",
      "tb/fofb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=backpressure",
      "+test=errors",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_fifo",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fofb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Electro-Optical Image Algebra Processing System for Automatic Target Recognition"
    ]
  }
}
