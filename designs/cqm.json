{
  "top": "cqm",
  "files": [
    "rtl/cqm_pkg.sv",
    "rtl/cqm.sv",
    "rtl/cqm_hdr_parser.sv",
    "rtl/cqm_pass_ctrl.sv",
    "rtl/cqm_rule_bank.sv",
    "rtl/cqm_match.sv",
    "rtl/cqm_rule_match.sv",
    "rtl/cqm_merge.sv",
    "rtl/cqm_policer.sv",
    "rtl/cqm_queue_mgr.sv",
    "rtl/cqm_queue_fifo.sv",
    "rtl/cqm_queue_wbuf.sv",
    "rtl/cqm_queue_cache.sv",
    "rtl/cqm_queue_release.sv",
    "rtl/cqm_regs.sv",
    "rtl/cqm_reg_bridge.sv",
    "rtl/cqm_sram_64x64.sv",
    "rtl/cqm_sram_512x64.sv",
    "rtl/cqm_clock_gate.sv",
    "rtl/cqm_sync.sv",
    "rtl/cqm_reset_sync.sv"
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
      "CQM_CLASSIFY_CYCLES=71"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=parser",
      "+test=match",
      "+test=policer",
      "+test=queues",
      "+test=limits",
      "+test=release",
      "+test=registers",
      "+test=commits",
      "+test=ctl_reset",
      "+test=core_reset",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cqm_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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
