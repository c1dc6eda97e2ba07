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
# Floorplan and placement
# ------------------------------------------------------------------------------

# Kept apart from this file, so that a floorplan or placement change does not
# run synthesis again.
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
