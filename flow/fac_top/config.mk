# ------------------------------------------------------------------------------
# config.mk : fac_top settings
# ------------------------------------------------------------------------------

export DESIGN_NAME  = fac_top
export PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

include $(PROJECT_DIR)/flow/synth.mk

TOP_FLOW     := $(PROJECT_DIR)/flow/fac_top
TOP_ABSTRACT := $(PROJECT_DIR)/build/flow/fac_top/abstract
PHY_DIR      := $(PROJECT_DIR)/macros/dram_phy

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The partitions come in as black boxes from their Liberty views, and the
# SRAM wrappers belong to them.
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/fac_pkg.sv \
                        $(filter-out %/fac_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/common/fac_sram_*.sv),$(wildcard $(PROJECT_DIR)/rtl/common/fac_*.sv)) \
                        $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/fac_top.func.sdc

# ------------------------------------------------------------------------------
# Hardened blocks and the PHY
# ------------------------------------------------------------------------------

# The partitions' LEF and Liberty are written into the top's work folder by
# flow/fac_top/abstract.tcl, or by placeholder.tcl until a partition is placed.
export ADDITIONAL_LEFS = $(TOP_ABSTRACT)/fac_bank.lef \
                         $(TOP_ABSTRACT)/fac_dram.lef \
                         $(PHY_DIR)/dram_phy.lef
export ADDITIONAL_LIBS = $(TOP_ABSTRACT)/fac_bank.lib \
                         $(TOP_ABSTRACT)/fac_dram.lib \
                         $(PHY_DIR)/dram_phy_ss.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The north row of partitions stands at y 109.968 um, on the top's M4 grid,
# and ends at 207.960 um. The height is rounded up to 771 rows, so that the
# core, which follows the rows, still holds them.
export DIE_AREA  = 0 0 404.000 208.170
export CORE_AREA = 0 0 404.000 208.170

export FOOTPRINT_TCL        = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export TAPCELL_TCL          = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/pdn_dll.tcl
export TOP_BUMPS            = $(TOP_FLOW)/bumps.csv

# Blocks are placed exactly by macros.tcl, so the macro placer only checks
# them. Its halo would reach past the die at the corners.
export MACRO_PLACE_HALO     = 0 0

# Rows stop 1 um short of the partitions, which leaves rows in the 6 um edge
# channels for the ring registers.
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/place.mk

export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

export PLACE_DENSITY = 0.65

# Repair buffers on long wires can land over a partition, 30 um or more from
# the nearest free row, so the legaliser may move cells further than usual.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 400}
