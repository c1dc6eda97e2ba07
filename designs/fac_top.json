{
  "top": "fac_top",
  "files": ["rtl/common/fac_pkg.sv", "rtl/common/fac_[!p]*.sv", "rtl/bank/*.sv", "rtl/dram/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fac_tb",
    "files": ["tb/fac_ref_model.sv", "tb/fac_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=misses",
                 "+test=read_clear",
                 "+test=credits",
                 "+test=config",
                 "+test=reset_clk",
                 "+test=reset_cfg",
                 "+test=hazards",
                 "+test=pass_local",
                 "+test=mixed",
                 "+test=response_classes"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fac_ref_model.sv",
  "macros": ["fac_bank", "fac_dram", "fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256", "dram_phy"],
  "platform": "asap7",
  "flow": {"config": "flow/fac_top/config.mk", "sdc": ["constraints/fac_top.func.sdc"]},
  "goal": {"figure": "accumulates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
