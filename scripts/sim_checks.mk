# ------------------------------------------------------------------------------
# sim_checks.mk : scan flush and four-state reset simulations
# ------------------------------------------------------------------------------

# Set SCAN_FLUSH_BREAK=1 (or drop) to flush a copy of the netlist in which
# one chain skips a flop, or clock to tie one chain flop's clock pin low.
# SCAN_FLUSH_NETLIST names another netlist for the level, and the top takes
# its partitions' netlists from SCAN_FLUSH_PARTITIONS.
#
# Set RESET_X_BREAK=1 (or force) to hold one control output at X from the
# harness, or input to leave each level's main valid input at X.
# RESET_X_VIEWS=rtl leaves out the synthesised netlists.

ifndef FLOW_ROOT
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

SCAN_FLUSH_BREAK      ?=
SCAN_FLUSH_NETLIST    ?=
SCAN_FLUSH_PARTITIONS ?=
RESET_X_BREAK         ?=
RESET_X_VIEWS         ?= rtl netlist

SIM_CHECKS_PYTHON = $(or $(PYTHON_EXE),python3)
SIM_CHECKS_JOBS   = SCAN_FLUSH_JOBS=3 RESET_X_JOBS=3 OMP_NUM_THREADS=1

.PHONY: scan-flush scan-flush-fac_bank scan-flush-fac_dram scan-flush-fac_top reset-x

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

scan-flush: scan-flush-fac_bank scan-flush-fac_dram scan-flush-fac_top

scan-flush-fac_bank scan-flush-fac_dram scan-flush-fac_top: scan-flush-%:
	@$(SIM_CHECKS_JOBS) $(SIM_CHECKS_PYTHON) $(FLOW_ROOT)/scripts/scan_flush/scan_flush.py $* \
	  $(if $(SCAN_FLUSH_NETLIST),--netlist $(SCAN_FLUSH_NETLIST)) \
	  $(foreach netlist,$(SCAN_FLUSH_PARTITIONS),--partition $(netlist)) \
	  $(if $(SCAN_FLUSH_BREAK),--break $(SCAN_FLUSH_BREAK))

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

reset-x:
	@$(SIM_CHECKS_JOBS) $(SIM_CHECKS_PYTHON) $(FLOW_ROOT)/scripts/reset_x/reset_x.py \
	  $(foreach view,$(RESET_X_VIEWS),--view $(view)) \
	  $(if $(RESET_X_BREAK),--break $(RESET_X_BREAK))
