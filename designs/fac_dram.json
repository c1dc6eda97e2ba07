{
  "top": "fac_dram",
  "files": ["rtl/common/fac_pkg.sv", "rtl/common/fac_[!p]*.sv", "rtl/dram/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fac_tb",
    "files": ["rtl/bank/*.sv", "rtl/top/*.sv", "tb/fac_ref_model.sv", "tb/fac_tb.sv"],
    "inc": ["tb"],
    "instance": "dut.u_dram",
    "plusargs": ["+test=workload",
                 "+test=misses",
                 "+test=reset_clk",
                 "+test=dram_timing",
                 "+test=refresh",
                 "+test=dram_start",
                 "+test=miss_burst"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fac_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fac_dram/config.mk", "sdc": ["constraints/fac_dram.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
