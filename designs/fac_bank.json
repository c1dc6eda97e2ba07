{
  "top": "fac_bank",
  "files": ["rtl/common/fac_pkg.sv", "rtl/common/fac_[!p]*.sv", "rtl/bank/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fac_tb",
    "files": ["rtl/dram/*.sv", "rtl/top/*.sv", "tb/fac_ref_model.sv", "tb/fac_tb.sv"],
    "inc": ["tb"],
    "instance": "dut.u_bank0",
    "plusargs": ["+test=workload",
                 "+test=read_clear",
                 "+test=hazards",
                 "+test=misses"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fac_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/fac_bank/config.mk", "sdc": ["constraints/fac_bank.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
