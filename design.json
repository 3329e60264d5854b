{
  "top": "tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/lib/tnr_bit_sync.sv",
    "rtl/lib/tnr_reset_sync.sv",
    "rtl/lib/tnr_clock_gate.sv",
    "rtl/lib/tnr_metal_bit.sv",
    "rtl/mem/tnr_sram_1p_256x32.sv",
    "rtl/mem/tnr_sram_2p_256x16.sv",
    "rtl/mem/tnr_sram_2p_256x32.sv",
    "rtl/tnr_input.sv",
    "rtl/tnr_fill.sv",
    "rtl/tnr_wcache.sv",
    "rtl/tnr_agen.sv",
    "rtl/tnr_interp.sv",
    "rtl/tnr_match.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_noise.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.0, "target_ns": 7.0},
    {"port": "cfg_clk", "period_ns": 37.037, "target_ns": 37.037}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "model/tnr_model_pkg.sv",
      "tb/tnr_tb_pkg.sv",
      "tb/tnr_tb_frame_store.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=registers",
      "+test=resets",
      "+test=single",
      "+test=sticky"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tnr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tnr.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
