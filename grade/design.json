{
  "top": "oneida_scl",
  "files": [
    "build/oneida_scl_180/src/rtl/scl_reset_sync.sv",
    "build/oneida_scl_180/src/rtl/scl_clock_gate.sv",
    "build/oneida_scl_180/src/rtl/scl_sram_256x64.sv",
    "build/oneida_scl_180/src/rtl/scl_sram_256x48.sv",
    "build/oneida_scl_180/src/rtl/scl_config.sv",
    "build/oneida_scl_180/src/rtl/scl_input.sv",
    "build/oneida_scl_180/src/rtl/scl_line_buffer.sv",
    "build/oneida_scl_180/src/rtl/scl_window.sv",
    "build/oneida_scl_180/src/rtl/scl_tensor.sv",
    "build/oneida_scl_180/src/rtl/scl_interpolator.sv",
    "build/oneida_scl_180/src/rtl/scl_steering.sv",
    "build/oneida_scl_180/src/rtl/scl_separable_filter.sv",
    "build/oneida_scl_180/src/rtl/scl_polyphase.sv",
    "build/oneida_scl_180/src/rtl/scl_blend.sv",
    "build/oneida_scl_180/src/rtl/oneida_scl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 5.5555,
      "target_ns": 5.5555
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oneida_scl_tb",
    "files": [
      "build/oneida_scl_180/src/tb/oneida_scl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/oneida_scl_180/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=ratios +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=crops +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=config +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=errors +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=reset +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=stalls +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=strobes +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=interval +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=deepcrop +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=review +cases=build/oneida_scl_180/src/tests/cases/",
      "+test=kernels +cases=build/oneida_scl_180/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/oneida_scl_180/src/model/oneida_scl_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/grade/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
