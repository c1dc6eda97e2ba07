# ------------------------------------------------------------------------------
# floorplan.mk : fac_dram outline and floorplan targets
# ------------------------------------------------------------------------------

# 54% of the placed area (3,497 um2 of cells and 3,112 um2 of SRAM) needs a
# core of 12,239 um2. At the plan's 120:91 aspect that is 127.0 x 96.4 um.
# Sides are multiples of the 0.048 um M4 and M5 pitch.
export DIE_AREA  = 0 0 127.008 96.960

# Rows start one row above the die edge, so the bottom rail keeps its vias.
export CORE_AREA = 0 0.270 127.008 96.660

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Centred on the plan's slot (x = 202 um), the partition stands at x =
# 138.480 um in the top. The PHY at x = 152 um puts its DFI pins (19.456 to
# 55.424 um in its own frame) at 32.976 to 68.944 um of the south edge.
export DFI_PIN_SPAN = 32.976 68.944

export PIN_PLAN = {bank0_*}   west   0     96.96 \
                  {bank1_*}   east   0     96.96 \
                  {bank2_*}   south  0     32.9 \
                  {dfi_*}     south 32.976 68.944 \
                  {bank3_*}   south 69.0  127.0 \
                  {clk rst_n test_mode scan_en scan_in* scan_out* cfg_ready dram_ready miss_event dram_cfg*} north 20 107

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# pdn.tcl runs again once the grid is built: a strap pair feeds every rail
# end that has none within 1.5 um, 0.5 um inside the die edge at the most,
# and the pins then keep 96 nm from every grid shape on their layer, along
# their track for 1 um inward as well: in run 022, with 48 nm at the pin
# alone, wires leaving south pins ran up 60 nm beside strap ends and left
# 25 spacing faults after detailed routing.
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_END_REACH      = 1.5
export PDN_END_EDGE       = 0.5
export PIN_GRID_CLEARANCE = 0.096
export PIN_GRID_REACH     = 1.0

# ------------------------------------------------------------------------------
# Targets held by scripts/check_floorplan.tcl
# ------------------------------------------------------------------------------

export CHECK_UTILIZATION       = 54
export CHECK_UTILIZATION_SLACK = 2
export CHECK_MACRO_ORIENT      = u_evict.* R0 u_fill.* MY
export CHECK_TOP_LAYER         = M6
export CHECK_CHAINS            = 4

# The partition is placed once, in R0, at a y origin on the M4 grid.
export CHECK_TOP_COPIES = R0 109.968
