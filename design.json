{
  "top": "cachalote",
  "files": [
    "rtl/cachalote_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_if.sv",
    "rtl/mem_bist.sv",
    "rtl/evt_fifo.sv",
    "rtl/shadow_acc.sv",
    "rtl/frame_ctrl.sv",
    "rtl/mask_ring.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_ctrl.sv",
    "rtl/test_pipe.sv",
    "rtl/peak_find.sv",
    "rtl/trg_out.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/regfile.sv",
    "rtl/cachalote.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "fe_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "ahb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe_rst_n", "active": "low", "sync": false},
    {"port": "ahb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cachalote_tb",
    "files": ["model/cachalote_model.sv", "tb/cachalote_tb_pkg.sv", "tb/cachalote_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=closes",
      "+test=pipeline",
      "+test=peaks",
      "+test=stall",
      "+test=config",
      "+test=bridge",
      "+test=fifo",
      "+test=saturation",
      "+test=random",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cachalote_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/cachalote.sdc"]},
  "goal": {"figure": "bench_report_latency_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Uma Arquitetura para Aplicações em Processamento de Imagens: um Estudo em Hardware/Software, sections 5.1.4, 5.1.4.1, 5.1.6 and 5.4.1.5"
    ]
  }
}
