{
  "top": "siegenite_bte",
  "files": [
    "build/final_164/src/rtl/bte_reset_sync.sv",
    "build/final_164/src/rtl/bte_clock_gate.sv",
    "build/final_164/src/rtl/bte_sram.sv",
    "build/final_164/src/rtl/bte_passthru.sv",
    "build/final_164/src/rtl/bte_intake.sv",
    "build/final_164/src/rtl/bte_lag.sv",
    "build/final_164/src/rtl/bte_acs_lane.sv",
    "build/final_164/src/rtl/bte_sched.sv",
    "build/final_164/src/rtl/bte_traceback.sv",
    "build/final_164/src/rtl/bte_estimator.sv",
    "build/final_164/src/rtl/bte_regs.sv",
    "build/final_164/src/rtl/siegenite_bte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.109,
      "target_ns": 6.109
    },
    {
      "port": "axi_clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bte_tb",
    "files": [
      "build/final_164/src/tb/bte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=aid_workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=aid_core_reset",
      "+test=aid_axi_reset",
      "+test=aid_first",
      "+test=malformed",
      "+test=disable",
      "+test=aid_axi",
      "+test=long +status_poll",
      "+test=aid_step +status_poll +est_stall",
      "+test=toggle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bte_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/siegenite_bte.sdc"
    ]
  },
  "goal": {
    "figure": "update_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
