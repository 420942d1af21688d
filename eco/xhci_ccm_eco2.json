{
  "top": "xhci_ccm",
  "files": [
    "build/eco2/src/rtl/ccm_pkg.sv",
    "build/eco2/src/rtl/ccm_bw_alloc.sv",
    "build/eco2/src/rtl/ccm_clock_gate.sv",
    "build/eco2/src/rtl/ccm_clock_mux.sv",
    "build/eco2/src/rtl/ccm_cmd_seq.sv",
    "build/eco2/src/rtl/ccm_ctx_cache.sv",
    "build/eco2/src/rtl/ccm_ctx_check.sv",
    "build/eco2/src/rtl/ccm_ctx_scoreboard.sv",
    "build/eco2/src/rtl/ccm_dma_arb.sv",
    "build/eco2/src/rtl/ccm_event.sv",
    "build/eco2/src/rtl/ccm_mbist.sv",
    "build/eco2/src/rtl/ccm_regs.sv",
    "build/eco2/src/rtl/ccm_reset_sync.sv",
    "build/eco2/src/rtl/ccm_ring_fetch.sv",
    "build/eco2/src/rtl/ccm_sram_256x32.sv",
    "build/eco2/src/rtl/ccm_sram_256x64.sv",
    "build/eco2/src/rtl/ccm_sram_512x64.sv",
    "build/eco2/src/rtl/ccm_sram_64x64.sv",
    "build/eco2/src/rtl/ccm_sync.sv",
    "build/eco2/src/rtl/ccm_test_ctrl.sv",
    "build/eco2/src/rtl/ccm_trb_decode.sv",
    "build/eco2/src/rtl/xhci_ccm.sv"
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
      "build/eco2/src/tb/ccm_tb_pkg.sv",
      "build/eco2/src/tb/ccm_tb_stable.sv",
      "build/eco2/src/tb/ccm_tb_host.sv",
      "build/eco2/src/tb/ccm_tb_registers.sv",
      "build/eco2/src/tb/ccm_tb_pipeline.sv",
      "build/eco2/src/tb/ccm_tb_checker.sv",
      "build/eco2/src/tb/ccm_tb_faults.sv",
      "build/eco2/src/tb/ccm_tb_shift_power.sv",
      "build/eco2/src/tb/ccm_tb_capture_reset.sv",
      "build/eco2/src/tb/xhci_ccm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=commands +cases=build/eco2/src/tests/cases",
      "+test=ring +cases=build/eco2/src/tests/cases",
      "+test=bandwidth +cases=build/eco2/src/tests/cases",
      "+test=ownership +cases=build/eco2/src/tests/cases",
      "+test=cache +cases=build/eco2/src/tests/cases",
      "+test=resets +cases=build/eco2/src/tests/cases",
      "+test=mbist +cases=build/eco2/src/tests/cases",
      "+test=mbist_stuck +cases=build/eco2/src/tests/cases",
      "+test=mbist_coupling +cases=build/eco2/src/tests/cases",
      "+test=shift +cases=build/eco2/src/tests/cases",
      "+test=random +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/ccm_model.py",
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
