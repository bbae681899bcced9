{
  "top": "cqm",
  "files": [
    "build/2k/src/rtl/cqm_pkg.sv",
    "build/2k/src/rtl/cqm.sv",
    "build/2k/src/rtl/cqm_hdr_parser.sv",
    "build/2k/src/rtl/cqm_pass_ctrl.sv",
    "build/2k/src/rtl/cqm_rule_bank.sv",
    "build/2k/src/rtl/cqm_match.sv",
    "build/2k/src/rtl/cqm_rule_match.sv",
    "build/2k/src/rtl/cqm_merge.sv",
    "build/2k/src/rtl/cqm_policer.sv",
    "build/2k/src/rtl/cqm_queue_mgr.sv",
    "build/2k/src/rtl/cqm_queue_fifo.sv",
    "build/2k/src/rtl/cqm_queue_wbuf.sv",
    "build/2k/src/rtl/cqm_queue_cache.sv",
    "build/2k/src/rtl/cqm_queue_release.sv",
    "build/2k/src/rtl/cqm_regs.sv",
    "build/2k/src/rtl/cqm_reg_bridge.sv",
    "build/2k/src/rtl/cqm_sram_64x64.sv",
    "build/2k/src/rtl/cqm_sram_1024x64.sv",
    "build/2k/src/rtl/cqm_clock_gate.sv",
    "build/2k/src/rtl/cqm_sync.sv",
    "build/2k/src/rtl/cqm_reset_sync.sv"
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
      "tb/cqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "CQM_CLASSIFY_CYCLES=71",
      "CQM_DESCRIPTORS=2048"
    ],
    "data": [
      "build/2k/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/2k/src/tests/cases",
      "+test=parser +cases=build/2k/src/tests/cases",
      "+test=match +cases=build/2k/src/tests/cases",
      "+test=policer +cases=build/2k/src/tests/cases",
      "+test=queues +cases=build/2k/src/tests/cases",
      "+test=limits +cases=build/2k/src/tests/cases",
      "+test=release +cases=build/2k/src/tests/cases",
      "+test=registers +cases=build/2k/src/tests/cases",
      "+test=commits +cases=build/2k/src/tests/cases",
      "+test=ctl_reset +cases=build/2k/src/tests/cases",
      "+test=core_reset +cases=build/2k/src/tests/cases",
      "+test=mixed +cases=build/2k/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/2k/src/model/cqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/2k/src/flow/config.mk",
    "sdc": [
      "constraints/cqm_func.sdc"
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
