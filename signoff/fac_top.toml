include  = "signoff/fac_top.limits.toml"
design   = "designs/fac_top.json"

# The whole die with both partitions' layouts merged in: tools get three
# times their usual time
patience = 3

[vars]
results = "build/flow/fac_top/results/asap7/fac_top/base"
bank    = "build/flow/fac_bank/results/asap7/fac_bank/base"
dram    = "build/flow/fac_dram/results/asap7/fac_dram/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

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

# hardened partitions, each view written in a session of its own corner
[[macro]]
name = "fac_bank"
lef  = "$bank/fac_bank.lef"
gds  = "$bank/6_final.gds"
lib  = { slow = "$bank/fac_bank_slow.lib", typical = "$bank/fac_bank_typ.lib", fast = "$bank/fac_bank_fast.lib" }

[[macro]]
name = "fac_dram"
lef  = "$dram/fac_dram.lef"
gds  = "$dram/6_final.gds"
lib  = { slow = "$dram/fac_dram_slow.lib", typical = "$dram/fac_dram_typ.lib", fast = "$dram/fac_dram_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fac_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fac_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budget
# -----------------------------------------------------------------------------

# The ring and configuration ports are bound by the limits. Every other port,
# which is a scan port in functional mode, gets 40% of the period in both
# modes.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The raw rst_n also reaches each partition's rst_n pin. The partition's own
# synchroniser stands behind it and is checked in the partition's run.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_bank*.rst_n", "u_dram.rst_n"]
modes  = ["func"]
reason = "asynchronous reset into the partitions, each with its own two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchroniser in each level"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode holds the synchronised resets inactive in shift"

# Registers go by the names that synthesis gives them, after the module
# ports that they drive.

# configuration request, node liveness and status acknowledge into clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_node.transfer_request*", "u_cfg_node.config_live*", "u_cfg_node.status_acknowledge*"]
reason = "four-phase handshake levels, each through a two-stage synchroniser on clk"

# acknowledge, copy request, clk liveness and status request into cfg_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_shadow.transfer_acknowledge*", "u_cfg_shadow.copy_needed*", "u_cfg_shadow.clk_live*", "u_cfg_shadow.status_request*"]
reason = "four-phase handshake levels, each through a two-stage synchroniser on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_node.transfer_data*"]
reason = "transfer register held while the request is high; taken on clk once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_shadow.status_data*"]
reason = "status snapshot held while the status request is high; taken on cfg_clk once the synchronised request is seen"

# Rows take nine of the ten address bits, so dfi_address[9] is tied low and
# the DRAM partition's view gives it no arc.
[[crossing]]
scheme = "static"
from   = ["u_dram.dfi_address[9]"]
reason = "tied low in the DRAM partition"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's four chains are stitched after global placement; the partitions' chains pass through"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The PHY's Liberty views carry its data-sheet power (45 mW core and 6 mW
# DLL) as leakage, so no macro figure is added here: with 45 mW added as
# well, run 021 put 96 mW on each of the PHY's supplies. The check puts an
# instance's whole power on each of its supply nets, so VDDDLL is judged at
# 51 mW against its own 6 mW.
[power]

# Bumps from the design's bump map, each a row of feed points along the M9
# strap of its net under its pad.
# bump sources: begin (generated by flow/fac_top/bump_sources.py from flow/fac_top/bumps.csv and phy_supply.csv)
sources.VDD = [
  ["M9", 15.000, 5.0], ["M9", 15.000, 7.0], ["M9", 15.000, 9.0], ["M9", 15.000, 11.0],
  ["M9", 15.000, 13.0], ["M9", 15.000, 15.0], ["M9", 15.000, 17.0], ["M9", 15.000, 19.0],
  ["M9", 65.000, 5.0], ["M9", 65.000, 7.0], ["M9", 65.000, 9.0], ["M9", 65.000, 11.0],
  ["M9", 65.000, 13.0], ["M9", 65.000, 15.0], ["M9", 65.000, 17.0], ["M9", 65.000, 19.0],
  ["M9", 115.000, 5.0], ["M9", 115.000, 7.0], ["M9", 115.000, 9.0], ["M9", 115.000, 11.0],
  ["M9", 115.000, 13.0], ["M9", 115.000, 15.0], ["M9", 115.000, 17.0], ["M9", 115.000, 19.0],
  ["M9", 165.000, 5.0], ["M9", 165.000, 7.0], ["M9", 165.000, 9.0], ["M9", 165.000, 11.0],
  ["M9", 165.000, 13.0], ["M9", 165.000, 15.0], ["M9", 165.000, 17.0], ["M9", 165.000, 19.0],
  ["M9", 215.000, 5.0], ["M9", 215.000, 7.0], ["M9", 215.000, 9.0], ["M9", 215.000, 11.0],
  ["M9", 215.000, 13.0], ["M9", 215.000, 15.0], ["M9", 215.000, 17.0], ["M9", 215.000, 19.0],
  ["M9", 265.000, 5.0], ["M9", 265.000, 7.0], ["M9", 265.000, 9.0], ["M9", 265.000, 11.0],
  ["M9", 265.000, 13.0], ["M9", 265.000, 15.0], ["M9", 265.000, 17.0], ["M9", 265.000, 19.0],
  ["M9", 315.000, 5.0], ["M9", 315.000, 7.0], ["M9", 315.000, 9.0], ["M9", 315.000, 11.0],
  ["M9", 315.000, 13.0], ["M9", 315.000, 15.0], ["M9", 315.000, 17.0], ["M9", 315.000, 19.0],
  ["M9", 365.000, 5.0], ["M9", 365.000, 7.0], ["M9", 365.000, 9.0], ["M9", 365.000, 11.0],
  ["M9", 365.000, 13.0], ["M9", 365.000, 15.0], ["M9", 365.000, 17.0], ["M9", 365.000, 19.0],
  ["M9", 15.000, 55.0], ["M9", 15.000, 57.0], ["M9", 15.000, 59.0], ["M9", 15.000, 61.0],
  ["M9", 15.000, 63.0], ["M9", 15.000, 65.0], ["M9", 15.000, 67.0], ["M9", 15.000, 69.0],
  ["M9", 65.000, 55.0], ["M9", 65.000, 57.0], ["M9", 65.000, 59.0], ["M9", 65.000, 61.0],
  ["M9", 65.000, 63.0], ["M9", 65.000, 65.0], ["M9", 65.000, 67.0], ["M9", 65.000, 69.0],
  ["M9", 115.000, 55.0], ["M9", 115.000, 57.0], ["M9", 115.000, 59.0], ["M9", 115.000, 61.0],
  ["M9", 115.000, 63.0], ["M9", 115.000, 65.0], ["M9", 115.000, 67.0], ["M9", 115.000, 69.0],
  ["M9", 165.000, 55.0], ["M9", 165.000, 57.0], ["M9", 165.000, 59.0], ["M9", 165.000, 61.0],
  ["M9", 165.000, 63.0], ["M9", 165.000, 65.0], ["M9", 165.000, 67.0], ["M9", 165.000, 69.0],
  ["M9", 215.000, 55.0], ["M9", 215.000, 57.0], ["M9", 215.000, 59.0], ["M9", 215.000, 61.0],
  ["M9", 215.000, 63.0], ["M9", 215.000, 65.0], ["M9", 215.000, 67.0], ["M9", 215.000, 69.0],
  ["M9", 265.000, 55.0], ["M9", 265.000, 57.0], ["M9", 265.000, 59.0], ["M9", 265.000, 61.0],
  ["M9", 265.000, 63.0], ["M9", 265.000, 65.0], ["M9", 265.000, 67.0], ["M9", 265.000, 69.0],
  ["M9", 315.000, 55.0], ["M9", 315.000, 57.0], ["M9", 315.000, 59.0], ["M9", 315.000, 61.0],
  ["M9", 315.000, 63.0], ["M9", 315.000, 65.0], ["M9", 315.000, 67.0], ["M9", 315.000, 69.0],
  ["M9", 365.000, 55.0], ["M9", 365.000, 57.0], ["M9", 365.000, 59.0], ["M9", 365.000, 61.0],
  ["M9", 365.000, 63.0], ["M9", 365.000, 65.0], ["M9", 365.000, 67.0], ["M9", 365.000, 69.0],
  ["M9", 15.000, 105.0], ["M9", 15.000, 107.0], ["M9", 15.000, 109.0], ["M9", 15.000, 111.0],
  ["M9", 15.000, 113.0], ["M9", 15.000, 115.0], ["M9", 15.000, 117.0], ["M9", 15.000, 119.0],
  ["M9", 65.000, 105.0], ["M9", 65.000, 107.0], ["M9", 65.000, 109.0], ["M9", 65.000, 111.0],
  ["M9", 65.000, 113.0], ["M9", 65.000, 115.0], ["M9", 65.000, 117.0], ["M9", 65.000, 119.0],
  ["M9", 115.000, 105.0], ["M9", 115.000, 107.0], ["M9", 115.000, 109.0], ["M9", 115.000, 111.0],
  ["M9", 115.000, 113.0], ["M9", 115.000, 115.0], ["M9", 115.000, 117.0], ["M9", 115.000, 119.0],
  ["M9", 165.000, 105.0], ["M9", 165.000, 107.0], ["M9", 165.000, 109.0], ["M9", 165.000, 111.0],
  ["M9", 165.000, 113.0], ["M9", 165.000, 115.0], ["M9", 165.000, 117.0], ["M9", 165.000, 119.0],
  ["M9", 215.000, 105.0], ["M9", 215.000, 107.0], ["M9", 215.000, 109.0], ["M9", 215.000, 111.0],
  ["M9", 215.000, 113.0], ["M9", 215.000, 115.0], ["M9", 215.000, 117.0], ["M9", 215.000, 119.0],
  ["M9", 265.000, 105.0], ["M9", 265.000, 107.0], ["M9", 265.000, 109.0], ["M9", 265.000, 111.0],
  ["M9", 265.000, 113.0], ["M9", 265.000, 115.0], ["M9", 265.000, 117.0], ["M9", 265.000, 119.0],
  ["M9", 315.000, 105.0], ["M9", 315.000, 107.0], ["M9", 315.000, 109.0], ["M9", 315.000, 111.0],
  ["M9", 315.000, 113.0], ["M9", 315.000, 115.0], ["M9", 315.000, 117.0], ["M9", 315.000, 119.0],
  ["M9", 365.000, 105.0], ["M9", 365.000, 107.0], ["M9", 365.000, 109.0], ["M9", 365.000, 111.0],
  ["M9", 365.000, 113.0], ["M9", 365.000, 115.0], ["M9", 365.000, 117.0], ["M9", 365.000, 119.0],
  ["M9", 15.000, 155.0], ["M9", 15.000, 157.0], ["M9", 15.000, 159.0], ["M9", 15.000, 161.0],
  ["M9", 15.000, 163.0], ["M9", 15.000, 165.0], ["M9", 15.000, 167.0], ["M9", 15.000, 169.0],
  ["M9", 65.000, 155.0], ["M9", 65.000, 157.0], ["M9", 65.000, 159.0], ["M9", 65.000, 161.0],
  ["M9", 65.000, 163.0], ["M9", 65.000, 165.0], ["M9", 65.000, 167.0], ["M9", 65.000, 169.0],
  ["M9", 115.000, 155.0], ["M9", 115.000, 157.0], ["M9", 115.000, 159.0], ["M9", 115.000, 161.0],
  ["M9", 115.000, 163.0], ["M9", 115.000, 165.0], ["M9", 115.000, 167.0], ["M9", 115.000, 169.0],
  ["M9", 165.000, 155.0], ["M9", 165.000, 157.0], ["M9", 165.000, 159.0], ["M9", 165.000, 161.0],
  ["M9", 165.000, 163.0], ["M9", 165.000, 165.0], ["M9", 165.000, 167.0], ["M9", 165.000, 169.0],
  ["M9", 215.000, 155.0], ["M9", 215.000, 157.0], ["M9", 215.000, 159.0], ["M9", 215.000, 161.0],
  ["M9", 215.000, 163.0], ["M9", 215.000, 165.0], ["M9", 215.000, 167.0], ["M9", 215.000, 169.0],
  ["M9", 265.000, 155.0], ["M9", 265.000, 157.0], ["M9", 265.000, 159.0], ["M9", 265.000, 161.0],
  ["M9", 265.000, 163.0], ["M9", 265.000, 165.0], ["M9", 265.000, 167.0], ["M9", 265.000, 169.0],
  ["M9", 315.000, 155.0], ["M9", 315.000, 157.0], ["M9", 315.000, 159.0], ["M9", 315.000, 161.0],
  ["M9", 315.000, 163.0], ["M9", 315.000, 165.0], ["M9", 315.000, 167.0], ["M9", 315.000, 169.0],
  ["M9", 365.000, 155.0], ["M9", 365.000, 157.0], ["M9", 365.000, 159.0], ["M9", 365.000, 161.0],
  ["M9", 365.000, 163.0], ["M9", 365.000, 165.0], ["M9", 365.000, 167.0], ["M9", 365.000, 169.0],
  ["M9", 182.972, 1.0], ["M9", 182.972, 3.0], ["M9", 182.972, 5.0], ["M9", 182.972, 7.0],
  ["M9", 182.972, 9.0], ["M9", 182.972, 11.0], ["M9", 182.972, 13.0], ["M9", 182.972, 15.0],
]
sources.VDDDLL = [
  ["M9", 233.000, 3.0], ["M9", 233.000, 5.0], ["M9", 233.000, 7.0], ["M9", 233.000, 9.0],
  ["M9", 233.000, 11.0], ["M9", 233.000, 13.0], ["M9", 233.000, 15.0], ["M9", 233.000, 17.0],
  ["M9", 233.000, 23.0], ["M9", 233.000, 25.0], ["M9", 233.000, 27.0], ["M9", 233.000, 29.0],
  ["M9", 233.000, 31.0], ["M9", 233.000, 33.0], ["M9", 233.000, 35.0], ["M9", 233.000, 37.0],
]
sources.VSS = [
  ["M9", 40.000, 30.0], ["M9", 40.000, 32.0], ["M9", 40.000, 34.0], ["M9", 40.000, 36.0],
  ["M9", 40.000, 38.0], ["M9", 40.000, 40.0], ["M9", 40.000, 42.0], ["M9", 40.000, 44.0],
  ["M9", 90.000, 30.0], ["M9", 90.000, 32.0], ["M9", 90.000, 34.0], ["M9", 90.000, 36.0],
  ["M9", 90.000, 38.0], ["M9", 90.000, 40.0], ["M9", 90.000, 42.0], ["M9", 90.000, 44.0],
  ["M9", 140.000, 30.0], ["M9", 140.000, 32.0], ["M9", 140.000, 34.0], ["M9", 140.000, 36.0],
  ["M9", 140.000, 38.0], ["M9", 140.000, 40.0], ["M9", 140.000, 42.0], ["M9", 140.000, 44.0],
  ["M9", 190.000, 30.0], ["M9", 190.000, 32.0], ["M9", 190.000, 34.0], ["M9", 190.000, 36.0],
  ["M9", 190.000, 38.0], ["M9", 190.000, 40.0], ["M9", 190.000, 42.0], ["M9", 190.000, 44.0],
  ["M9", 182.972, 30.0], ["M9", 182.972, 32.0], ["M9", 182.972, 34.0], ["M9", 182.972, 36.0],
  ["M9", 182.972, 38.0], ["M9", 182.972, 40.0], ["M9", 182.972, 42.0], ["M9", 250.000, 30.0],
  ["M9", 250.000, 32.0], ["M9", 250.000, 34.0], ["M9", 250.000, 36.0], ["M9", 250.000, 38.0],
  ["M9", 250.000, 40.0], ["M9", 250.000, 42.0], ["M9", 250.000, 44.0], ["M9", 290.000, 30.0],
  ["M9", 290.000, 32.0], ["M9", 290.000, 34.0], ["M9", 290.000, 36.0], ["M9", 290.000, 38.0],
  ["M9", 290.000, 40.0], ["M9", 290.000, 42.0], ["M9", 290.000, 44.0], ["M9", 340.000, 30.0],
  ["M9", 340.000, 32.0], ["M9", 340.000, 34.0], ["M9", 340.000, 36.0], ["M9", 340.000, 38.0],
  ["M9", 340.000, 40.0], ["M9", 340.000, 42.0], ["M9", 340.000, 44.0], ["M9", 390.000, 30.0],
  ["M9", 390.000, 32.0], ["M9", 390.000, 34.0], ["M9", 390.000, 36.0], ["M9", 390.000, 38.0],
  ["M9", 390.000, 40.0], ["M9", 390.000, 42.0], ["M9", 390.000, 44.0], ["M9", 40.000, 80.0],
  ["M9", 40.000, 82.0], ["M9", 40.000, 84.0], ["M9", 40.000, 86.0], ["M9", 40.000, 88.0],
  ["M9", 40.000, 90.0], ["M9", 40.000, 92.0], ["M9", 40.000, 94.0], ["M9", 90.000, 80.0],
  ["M9", 90.000, 82.0], ["M9", 90.000, 84.0], ["M9", 90.000, 86.0], ["M9", 90.000, 88.0],
  ["M9", 90.000, 90.0], ["M9", 90.000, 92.0], ["M9", 90.000, 94.0], ["M9", 140.000, 80.0],
  ["M9", 140.000, 82.0], ["M9", 140.000, 84.0], ["M9", 140.000, 86.0], ["M9", 140.000, 88.0],
  ["M9", 140.000, 90.0], ["M9", 140.000, 92.0], ["M9", 140.000, 94.0], ["M9", 190.000, 80.0],
  ["M9", 190.000, 82.0], ["M9", 190.000, 84.0], ["M9", 190.000, 86.0], ["M9", 190.000, 88.0],
  ["M9", 190.000, 90.0], ["M9", 190.000, 92.0], ["M9", 190.000, 94.0], ["M9", 240.000, 80.0],
  ["M9", 240.000, 82.0], ["M9", 240.000, 84.0], ["M9", 240.000, 86.0], ["M9", 240.000, 88.0],
  ["M9", 240.000, 90.0], ["M9", 240.000, 92.0], ["M9", 240.000, 94.0], ["M9", 290.000, 80.0],
  ["M9", 290.000, 82.0], ["M9", 290.000, 84.0], ["M9", 290.000, 86.0], ["M9", 290.000, 88.0],
  ["M9", 290.000, 90.0], ["M9", 290.000, 92.0], ["M9", 290.000, 94.0], ["M9", 340.000, 80.0],
  ["M9", 340.000, 82.0], ["M9", 340.000, 84.0], ["M9", 340.000, 86.0], ["M9", 340.000, 88.0],
  ["M9", 340.000, 90.0], ["M9", 340.000, 92.0], ["M9", 340.000, 94.0], ["M9", 390.000, 80.0],
  ["M9", 390.000, 82.0], ["M9", 390.000, 84.0], ["M9", 390.000, 86.0], ["M9", 390.000, 88.0],
  ["M9", 390.000, 90.0], ["M9", 390.000, 92.0], ["M9", 390.000, 94.0], ["M9", 40.000, 130.0],
  ["M9", 40.000, 132.0], ["M9", 40.000, 134.0], ["M9", 40.000, 136.0], ["M9", 40.000, 138.0],
  ["M9", 40.000, 140.0], ["M9", 40.000, 142.0], ["M9", 40.000, 144.0], ["M9", 90.000, 130.0],
  ["M9", 90.000, 132.0], ["M9", 90.000, 134.0], ["M9", 90.000, 136.0], ["M9", 90.000, 138.0],
  ["M9", 90.000, 140.0], ["M9", 90.000, 142.0], ["M9", 90.000, 144.0], ["M9", 140.000, 130.0],
  ["M9", 140.000, 132.0], ["M9", 140.000, 134.0], ["M9", 140.000, 136.0], ["M9", 140.000, 138.0],
  ["M9", 140.000, 140.0], ["M9", 140.000, 142.0], ["M9", 140.000, 144.0], ["M9", 190.000, 130.0],
  ["M9", 190.000, 132.0], ["M9", 190.000, 134.0], ["M9", 190.000, 136.0], ["M9", 190.000, 138.0],
  ["M9", 190.000, 140.0], ["M9", 190.000, 142.0], ["M9", 190.000, 144.0], ["M9", 240.000, 130.0],
  ["M9", 240.000, 132.0], ["M9", 240.000, 134.0], ["M9", 240.000, 136.0], ["M9", 240.000, 138.0],
  ["M9", 240.000, 140.0], ["M9", 240.000, 142.0], ["M9", 240.000, 144.0], ["M9", 290.000, 130.0],
  ["M9", 290.000, 132.0], ["M9", 290.000, 134.0], ["M9", 290.000, 136.0], ["M9", 290.000, 138.0],
  ["M9", 290.000, 140.0], ["M9", 290.000, 142.0], ["M9", 290.000, 144.0], ["M9", 340.000, 130.0],
  ["M9", 340.000, 132.0], ["M9", 340.000, 134.0], ["M9", 340.000, 136.0], ["M9", 340.000, 138.0],
  ["M9", 340.000, 140.0], ["M9", 340.000, 142.0], ["M9", 340.000, 144.0], ["M9", 390.000, 130.0],
  ["M9", 390.000, 132.0], ["M9", 390.000, 134.0], ["M9", 390.000, 136.0], ["M9", 390.000, 138.0],
  ["M9", 390.000, 140.0], ["M9", 390.000, 142.0], ["M9", 390.000, 144.0], ["M9", 40.000, 180.0],
  ["M9", 40.000, 182.0], ["M9", 40.000, 184.0], ["M9", 40.000, 186.0], ["M9", 40.000, 188.0],
  ["M9", 40.000, 190.0], ["M9", 40.000, 192.0], ["M9", 40.000, 194.0], ["M9", 90.000, 180.0],
  ["M9", 90.000, 182.0], ["M9", 90.000, 184.0], ["M9", 90.000, 186.0], ["M9", 90.000, 188.0],
  ["M9", 90.000, 190.0], ["M9", 90.000, 192.0], ["M9", 90.000, 194.0], ["M9", 140.000, 180.0],
  ["M9", 140.000, 182.0], ["M9", 140.000, 184.0], ["M9", 140.000, 186.0], ["M9", 140.000, 188.0],
  ["M9", 140.000, 190.0], ["M9", 140.000, 192.0], ["M9", 140.000, 194.0], ["M9", 190.000, 180.0],
  ["M9", 190.000, 182.0], ["M9", 190.000, 184.0], ["M9", 190.000, 186.0], ["M9", 190.000, 188.0],
  ["M9", 190.000, 190.0], ["M9", 190.000, 192.0], ["M9", 190.000, 194.0], ["M9", 240.000, 180.0],
  ["M9", 240.000, 182.0], ["M9", 240.000, 184.0], ["M9", 240.000, 186.0], ["M9", 240.000, 188.0],
  ["M9", 240.000, 190.0], ["M9", 240.000, 192.0], ["M9", 240.000, 194.0], ["M9", 290.000, 180.0],
  ["M9", 290.000, 182.0], ["M9", 290.000, 184.0], ["M9", 290.000, 186.0], ["M9", 290.000, 188.0],
  ["M9", 290.000, 190.0], ["M9", 290.000, 192.0], ["M9", 290.000, 194.0], ["M9", 340.000, 180.0],
  ["M9", 340.000, 182.0], ["M9", 340.000, 184.0], ["M9", 340.000, 186.0], ["M9", 340.000, 188.0],
  ["M9", 340.000, 190.0], ["M9", 340.000, 192.0], ["M9", 340.000, 194.0], ["M9", 390.000, 180.0],
  ["M9", 390.000, 182.0], ["M9", 390.000, 184.0], ["M9", 390.000, 186.0], ["M9", 390.000, 188.0],
  ["M9", 390.000, 190.0], ["M9", 390.000, 192.0], ["M9", 390.000, 194.0],
]
# bump sources: end

# -----------------------------------------------------------------------------
# Directed counterexample bench
# -----------------------------------------------------------------------------

# directed cases: the protocol model's counterexamples, the east merge
# under forwarded traffic and slow or held downstream credits, and the
# rewrite after a configuration reset
[[extra_bench]]
top       = "fac_cases_tb"
files     = ["tb/fac_ref_model.sv", "tb/fac_cases_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=fill_before_eviction", "+test=token_reuse", "+test=response_one_credit", "+test=clear_forwards_value", "+test=victim_forwarding", "+test=response_starvation", "+test=configuration_reset_rewrite", "+test=response_slow_downstream", "+test=forward_after_hold", "+test=transit_behind_forwards", "+test=response_any_pace", "+test=response_dateline", "+test=response_classes_apart", "+test=response_head_held"]

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "fac_cfg_node"
text   = ["default: ;"]
reason = "a register write needs an address of at most T_RP (0x0c), and the write case names every address from 0x00 to 0x0c, so its empty default is never taken"
