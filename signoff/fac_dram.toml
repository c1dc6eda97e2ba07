include = "signoff/fac_dram.limits.toml"
design  = "designs/fac_dram.json"

[vars]
results = "build/flow/fac_dram/results/asap7/fac_dram/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The bench runs the whole design, so every macro of the top needs its model.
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

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fac_dram.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fac_dram.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budget
# -----------------------------------------------------------------------------

# 200 ps of the 937.5 ps period inside the partition, uncertainty included
[[timing.port]]
name      = "bank*"
modes     = ["func"]
input_ns  = [0.0, 0.7375]
output_ns = [0.0, 0.7375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "dram_ready"
modes     = ["func"]
output_ns = [0.0, 0.7375]
load_ff   = 4.0

[[timing.port]]
name      = "miss_event"
modes     = ["func"]
output_ns = [0.0, 0.7375]
load_ff   = 4.0

# DFI: 649.5 ps from a register's clock to the PHY pin, 200 ps of it here
[[timing.port]]
name      = "dfi_*"
modes     = ["func"]
input_ns  = [0.0, 0.7375]
output_ns = [0.0, 0.7375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Every other port, which is a scan port in functional mode, gets half the
# period in both modes.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.46875]
output_ns = [0.0, 0.46875]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode holds the synchronised reset inactive in shift"

[[crossing]]
scheme = "static"
from   = ["dram_cfg", "cfg_ready"]
reason = "static configuration from the top's applied copy, which changes only when a copy is applied; bounded to one period in the SDC"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["dfi_address[9]"]
reason = "rows take nine of the ten DFI address bits, so the top bit is tied low"

[[allow]]
what   = "constant_output"
names  = ["bank0_fill_data[131]", "bank0_fill_data[132]", "bank0_fill_data[133]", "bank0_fill_data[134]",
          "bank0_fill_data[135]", "bank0_fill_data[136]", "bank0_fill_data[137]", "bank0_fill_data[138]",
          "bank0_fill_data[139]", "bank0_fill_data[140]", "bank0_fill_data[141]", "bank0_fill_data[142]",
          "bank0_fill_data[143]", "bank1_fill_data[131]", "bank1_fill_data[132]", "bank1_fill_data[133]",
          "bank1_fill_data[134]", "bank1_fill_data[135]", "bank1_fill_data[136]", "bank1_fill_data[137]",
          "bank1_fill_data[138]", "bank1_fill_data[139]", "bank1_fill_data[140]", "bank1_fill_data[141]",
          "bank1_fill_data[142]", "bank1_fill_data[143]", "bank2_fill_data[131]", "bank2_fill_data[132]",
          "bank2_fill_data[133]", "bank2_fill_data[134]", "bank2_fill_data[135]", "bank2_fill_data[136]",
          "bank2_fill_data[137]", "bank2_fill_data[138]", "bank2_fill_data[139]", "bank2_fill_data[140]",
          "bank2_fill_data[141]", "bank2_fill_data[142]", "bank2_fill_data[143]", "bank3_fill_data[131]",
          "bank3_fill_data[132]", "bank3_fill_data[133]", "bank3_fill_data[134]", "bank3_fill_data[135]",
          "bank3_fill_data[136]", "bank3_fill_data[137]", "bank3_fill_data[138]", "bank3_fill_data[139]",
          "bank3_fill_data[140]", "bank3_fill_data[141]", "bank3_fill_data[142]", "bank3_fill_data[143]"]
reason = "a fill carries its token in header bits [2:0] and its other header bits are zero (Sweetgale-FAC Interface Specification, section 6.2 Miss records and fills)"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after global placement; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# estimate for IR from the specification
[power]
macro_mw.fakeram7_64x256 = 3.0
