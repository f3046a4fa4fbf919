{
  "top": "ikebana_rpe",
  "files": [
    "build/compact/tree/rtl/rpe_pkg.sv",
    "build/compact/tree/rtl/ikebana_rpe.sv",
    "build/compact/tree/rtl/rpe_assoc.sv",
    "build/compact/tree/rtl/rpe_backlog_fifo.sv",
    "build/compact/tree/rtl/rpe_clock_gate.sv",
    "build/compact/tree/rtl/rpe_column_tracker.sv",
    "build/compact/tree/rtl/rpe_config_cdc.sv",
    "build/compact/tree/rtl/rpe_gradient.sv",
    "build/compact/tree/rtl/rpe_pixel_in.sv",
    "build/compact/tree/rtl/rpe_proposal_out.sv",
    "build/compact/tree/rtl/rpe_region_classify.sv",
    "build/compact/tree/rtl/rpe_region_labels.sv",
    "build/compact/tree/rtl/rpe_region_merge.sv",
    "build/compact/tree/rtl/rpe_region_roots.sv",
    "build/compact/tree/rtl/rpe_regs.sv",
    "build/compact/tree/rtl/rpe_reset_sync.sv",
    "build/compact/tree/rtl/rpe_run_buffer.sv",
    "build/compact/tree/rtl/rpe_run_coder.sv",
    "build/compact/tree/rtl/rpe_scorer.sv",
    "build/compact/tree/rtl/rpe_sram_sp512x64.sv",
    "build/compact/tree/rtl/rpe_sram_tp256x32.sv",
    "build/compact/tree/rtl/rpe_sram_tp512x32.sv",
    "build/compact/tree/rtl/rpe_status_cdc.sv",
    "build/compact/tree/rtl/rpe_sync.sv",
    "build/compact/tree/rtl/rpe_tile_store.sv"
  ],
  "inc": [],
  "defines": [
    "RPE_REV_B",
    "RPE_REV_B1",
    "RPE_REV_B2"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ikebana_rpe_tb",
    "files": [
      "build/compact/tree/tb/ikebana_rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=backpressure",
      "+test=malformed +also=status_first_copy",
      "+test=regions +also=orientation",
      "+test=registers +also=reset_refetch",
      "+test=core_reset +also=config_core_sweep",
      "+test=reg_reset +also=config_reset_sweep",
      "+test=reset_sweep +also=status_reset_sweep",
      "+test=halves",
      "+test=small +also=false_pair",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ikebana_rpe.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
