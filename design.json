{
  "top": "oneida_scl",
  "files": ["rtl/scl_reset_sync.sv",
            "rtl/scl_clock_gate.sv",
            "rtl/scl_sram_256x64.sv",
            "rtl/scl_sram_256x48.sv",
            "rtl/scl_config.sv",
            "rtl/scl_input.sv",
            "rtl/scl_line_buffer.sv",
            "rtl/scl_window.sv",
            "rtl/scl_tensor.sv",
            "rtl/scl_interpolator.sv",
            "rtl/scl_steering.sv",
            "rtl/scl_separable_filter.sv",
            "rtl/scl_polyphase.sv",
            "rtl/scl_blend.sv",
            "rtl/oneida_scl.sv"],
  "inc": [],
  "clocks": [{"port": "vclk", "period_ns": 6.1728, "target_ns": 6.1728}],
  "reset": {"port": "vrst_n", "active": "low", "sync": false},
  "bench": {
    "top": "oneida_scl_tb",
    "files": ["tb/oneida_scl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ratios", "+test=crops", "+test=config", "+test=errors", "+test=reset",
                 "+test=stalls", "+test=strobes", "+test=interval", "+test=deepcrop", "+test=review", "+test=kernels"]
  },
  "spec": "doc/specification.rst",
  "model": "model/oneida_scl_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
