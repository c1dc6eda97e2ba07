include = "signoff/fac_dram.limits.toml"
design  = "designs/fac_dram.json"

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "dram_phy"
lef   = "macros/dram_phy/dram_phy.lef"
lib   = { slow = "macros/dram_phy/dram_phy_ss.lib", typical = "macros/dram_phy/dram_phy_tt.lib", fast = "macros/dram_phy/dram_phy_ff.lib" }
model = ["macros/dram_phy/dram_phy_model.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/fac_dram.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fac_dram.shift.sdc"]
