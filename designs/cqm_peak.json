{
  "top": "cqm",
  "files": [
    "build/peak/src/rtl/cqm_pkg.sv",
    "build/peak/src/rtl/cqm.sv",
    "build/peak/src/rtl/cqm_hdr_parser.sv",
    "build/peak/src/rtl/cqm_pass_ctrl.sv",
    "build/peak/src/rtl/cqm_rule_bank.sv",
    "build/peak/src/rtl/cqm_match.sv",
    "build/peak/src/rtl/cqm_rule_match.sv",
    "build/peak/src/rtl/cqm_merge.sv",
    "build/peak/src/rtl/cqm_policer.sv",
    "build/peak/src/rtl/cqm_queue_mgr.sv",
    "build/peak/src/rtl/cqm_queue_fifo.sv",
    "build/peak/src/rtl/cqm_queue_wbuf.sv",
    "build/peak/src/rtl/cqm_queue_cache.sv",
    "build/peak/src/rtl/cqm_queue_release.sv",
    "build/peak/src/rtl/cqm_regs.sv",
    "build/peak/src/rtl/cqm_reg_bridge.sv",
    "build/peak/src/rtl/cqm_sram_64x64.sv",
    "build/peak/src/rtl/cqm_sram_512x64.sv",
    "build/peak/src/rtl/cqm_clock_gate.sv",
    "build/peak/src/rtl/cqm_sync.sv",
    "build/peak/src/rtl/cqm_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ctl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqm_tb",
    "files": [
      "build/peak/src/tb/cqm_tb.sv"
    ],
    "inc": [
      "build/peak/src/tb"
    ],
    "defines": [
      "CQM_CLASSIFY_CYCLES=71"
    ],
    "data": [
      "build/peak/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/peak/src/tests/cases",
      "+test=parser +cases=build/peak/src/tests/cases",
      "+test=match +cases=build/peak/src/tests/cases",
      "+test=policer +cases=build/peak/src/tests/cases",
      "+test=queues +cases=build/peak/src/tests/cases",
      "+test=limits +cases=build/peak/src/tests/cases",
      "+test=release +cases=build/peak/src/tests/cases",
      "+test=registers +cases=build/peak/src/tests/cases",
      "+test=commits +cases=build/peak/src/tests/cases",
      "+test=ctl_reset +cases=build/peak/src/tests/cases",
      "+test=core_reset +cases=build/peak/src/tests/cases",
      "+test=mixed +cases=build/peak/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/peak/src/doc/plan.rst",
  "model": "build/peak/src/model/cqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/peak/src/flow/config.mk",
    "sdc": [
      "build/peak/src/constraints/cqm_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sygnały poszczególnych modułów sprzętowego systemu Firewall, sections 8.7 and 8.8"
    ]
  }
}
