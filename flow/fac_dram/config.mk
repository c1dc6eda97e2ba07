# ------------------------------------------------------------------------------
# config.mk : fac_dram design and sources
# ------------------------------------------------------------------------------

export DESIGN_NAME  = fac_dram
export PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

include $(PROJECT_DIR)/flow/synth.mk

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/fac_pkg.sv \
                        $(filter-out %/fac_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/common/fac_*.sv)) \
                        $(wildcard $(PROJECT_DIR)/rtl/dram/*.sv)
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/fac_dram.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_MACROS)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_MACROS)/lib/NLDM/fakeram7_64x256.lib

include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/fac_dram/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
