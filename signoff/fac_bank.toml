include = "signoff/fac_bank.limits.toml"
design  = "designs/fac_bank.json"

[vars]
results = "build/flow/fac_bank/results/asap7/fac_bank/base"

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
sdc  = ["constraints/fac_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fac_bank.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budget
# -----------------------------------------------------------------------------

# 200 ps of the 937.5 ps period inside the bank, uncertainty included
[[timing.port]]
name      = "eject_*"
modes     = ["func"]
input_ns  = [0.0, 0.7375]
output_ns = [0.0, 0.7375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "resp_*"
modes     = ["func"]
input_ns  = [0.0, 0.7375]
output_ns = [0.0, 0.7375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "miss_*"
modes     = ["func"]
input_ns  = [0.0, 0.7375]
output_ns = [0.0, 0.7375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.7375]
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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["fill_data[131]", "fill_data[132]", "fill_data[133]", "fill_data[134]", "fill_data[135]",
          "fill_data[136]", "fill_data[137]", "fill_data[138]", "fill_data[139]", "fill_data[140]",
          "fill_data[141]", "fill_data[142]", "fill_data[143]"]
reason = "a fill beat carries its token in header bits [2:0] and its other header bits are zero and ignored (Sweetgale-FAC Interface Specification, fill port)"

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

# estimates for IR from the specification
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5
