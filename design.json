{
  "top": "fjord_pimc",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/fjord_pimc.sv",
    "rtl/pimc_ahb_slave.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_basis_narrow.sv",
    "rtl/pimc_cache.sv",
    "rtl/pimc_cache_add.sv",
    "rtl/pimc_cache_divider.sv",
    "rtl/pimc_cache_interp.sv",
    "rtl/pimc_cache_match.sv",
    "rtl/pimc_cache_recall.sv",
    "rtl/pimc_cache_save.sv",
    "rtl/pimc_cache_weight.sv",
    "rtl/pimc_cdc_bridge.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_coef_bank.sv",
    "rtl/pimc_mac_lane.sv",
    "rtl/pimc_mac_lane_booth.sv",
    "rtl/pimc_mac_lane_csa.sv",
    "rtl/pimc_mac_lane_encode.sv",
    "rtl/pimc_output.sv",
    "rtl/pimc_regressor.sv",
    "rtl/pimc_regs.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_rls.sv",
    "rtl/pimc_rls_addsel.sv",
    "rtl/pimc_rls_booth.sv",
    "rtl/pimc_rls_csa.sv",
    "rtl/pimc_rls_cset.sv",
    "rtl/pimc_rls_ctrl.sv",
    "rtl/pimc_rls_lane.sv",
    "rtl/pimc_rls_pbuf.sv",
    "rtl/pimc_rls_ppost.sv",
    "rtl/pimc_rls_round.sv",
    "rtl/pimc_sram_128x64.sv",
    "rtl/pimc_sram_256x128.sv",
    "rtl/pimc_sram_256x64.sv",
    "rtl/pimc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fjord_pimc_tb",
    "files": [
      "tb/fjord_pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=pairing",
      "+test=cache",
      "+test=save",
      "+test=crossfade",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=save_abort"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/fjord_pimc_func.sdc"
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