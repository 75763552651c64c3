{
  "top": "oneida_scl",
  "files": [],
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
