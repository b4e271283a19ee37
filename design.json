{
  "top": "briar_vrc",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "edge_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "briar_vrc_tb",
    "files": ["tb/briar_vrc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=limits",
      "+test=corners",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_input",
      "+test=reset_chip",
      "+test=reset_min +seed=1",
      "+test=spi",
      "+test=dose_reset",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/briar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
