{
  "top": "xhci_ccm",
  "files": [
    "rtl/ccm_pkg.sv",
    "rtl/ccm_bank_gate.sv",
    "rtl/ccm_bw_alloc.sv",
    "rtl/ccm_clock_gate.sv",
    "rtl/ccm_clock_mux.sv",
    "rtl/ccm_cmd_seq.sv",
    "rtl/ccm_ctx_cache.sv",
    "rtl/ccm_ctx_check.sv",
    "rtl/ccm_ctx_scoreboard.sv",
    "rtl/ccm_dma_arb.sv",
    "rtl/ccm_event.sv",
    "rtl/ccm_mbist.sv",
    "rtl/ccm_regs.sv",
    "rtl/ccm_reset_sync.sv",
    "rtl/ccm_ring_fetch.sv",
    "rtl/ccm_sram_256x32.sv",
    "rtl/ccm_sram_256x64.sv",
    "rtl/ccm_sram_512x64.sv",
    "rtl/ccm_sram_64x64.sv",
    "rtl/ccm_sync.sv",
    "rtl/ccm_test_ctrl.sv",
    "rtl/ccm_trb_decode.sv",
    "rtl/xhci_ccm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xhci_ccm_tb",
    "files": [
      "tb/ccm_tb_pkg.sv",
      "tb/ccm_tb_stable.sv",
      "tb/ccm_tb_host.sv",
      "tb/ccm_tb_registers.sv",
      "tb/ccm_tb_pipeline.sv",
      "tb/ccm_tb_checker.sv",
      "tb/ccm_tb_faults.sv",
      "tb/ccm_tb_shift_power.sv",
      "tb/ccm_tb_capture_reset.sv",
      "tb/xhci_ccm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=ring",
      "+test=bandwidth",
      "+test=ownership",
      "+test=cache",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_stuck",
      "+test=mbist_coupling",
      "+test=shift",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xhci_ccm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_command_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
