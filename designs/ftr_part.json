{
  "top": "ftr_part",
  "files": [
    "rtl/common/ftr_pkg.sv",
    "rtl/part/ftr_part_pkg.sv",
    "rtl/common/ftr_clock_gate.sv",
    "rtl/common/ftr_mbist.sv",
    "rtl/common/ftr_sram_512x32.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ftr_top_tb",
    "files": [
      "rtl/common/ftr_sram_512x64.sv",
      "rtl/common/ftr_sram_256x16.sv",
      "rtl/common/ftr_sync.sv",
      "rtl/common/ftr_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=regwrite",
      "+test=resets",
      "+test=mbist",
      "+test=coupling +coupling_sram=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ftr_part.sdc"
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
