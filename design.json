{
  "top": "mwf_chip",
  "files": ["rtl/lib/*.v", "rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.3982, "target_ns": 7.3982},
    {"port": "rx_clk", "period_ns": 14.7964, "target_ns": 14.7964},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mwf_chip_tb",
    "files": ["tb/*.v"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=virus", "+test=dropout", "+test=guard", "+test=silence",
                 "+test=loud", "+test=bist", "+test=soft", "+test=spi", "+test=reset", "+test=rxstop"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mwf_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_cycles_per_bin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
