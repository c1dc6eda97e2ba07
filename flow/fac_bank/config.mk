# ------------------------------------------------------------------------------
# config.mk : fac_bank design and sources
# ------------------------------------------------------------------------------

export DESIGN_NAME  = fac_bank
export PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

include $(PROJECT_DIR)/flow/synth.mk

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/fac_pkg.sv \
                        $(filter-out %/fac_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/common/fac_*.sv)) \
                        $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv)
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/fac_bank.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_MACROS)/lef/fakeram_256x128.lef \
                         $(PLATFORM_MACROS)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_MACROS)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_MACROS)/lib/NLDM/fakeram7_128x64.lib

include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/fac_bank/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
