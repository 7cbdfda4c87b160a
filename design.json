{
  "top": "stubcomp",
  "files": [
    "rtl/stubcomp_pkg.sv",
    "rtl/stubcomp_clock_gate.sv",
    "rtl/stubcomp_sram.sv",
    "rtl/stubcomp_sync.sv",
    "rtl/stubcomp_reset_mux.sv",
    "rtl/stubcomp_reset_sync.sv",
    "rtl/stubcomp_sequencer.sv",
    "rtl/stubcomp_lane.sv",
    "rtl/stubcomp_encoder.sv",
    "rtl/stubcomp_code_tables.sv",
    "rtl/stubcomp_budget.sv",
    "rtl/stubcomp_compactor.sv",
    "rtl/stubcomp_frame_store.sv",
    "rtl/stubcomp_reg_port.sv",
    "rtl/stubcomp_reg_file.sv",
    "rtl/stubcomp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "reg_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "stubcomp_tb",
    "files": ["model/stubcomp_model_pkg.sv", "model/stubcomp_decoder_pkg.sv", "tb/stubcomp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=escape",
      "+test=budget",
      "+test=registers",
      "+test=core_reset",
      "+test=port_reset",
      "+test=lanes",
      "+test=strobe",
      "+test=parity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stubcomp_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/stubcomp_func.sdc"]},
  "goal": {"figure": "bench_stubs_per_crossing", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T H.264, section 9.2 (CAVLC)"]}
}
