# ------------------------------------------------------------------------------
# handoff.mk : DLL supply check and hand-off views
# ------------------------------------------------------------------------------

# To see the DLL supply check fail once:
#   DLL_SUPPLY_BREAK=via       a scratch copy of the top with one VDD via on a
#                              VDDDLL strap over the PHY's VDDDLL pin
#   DLL_SUPPLY_BREAK=pin       a netlist copy with its first cell's VDD on VDDDLL
#   DLL_SUPPLY_BREAK=missing   a database path that does not exist
#
# To see the hand-off readback fail once:
#   HANDOFF_CHECK_BREAK=abstract  a LEF copy with ring_in_valid moved 1 um
#   HANDOFF_CHECK_BREAK=model     a slow model copy with one setup arc 50 ps up
#   HANDOFF_CHECK_BREAK=driver    a slow model written with the SDC's driving cells
#   HANDOFF_CHECK_BREAK=early     the slow model read for early paths as well

ifndef FLOW_ROOT
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

HANDOFF_CORES        ?= 2
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_CHECK_BREAK  ?=

.PHONY: dll-supply handoff handoff-check

# ------------------------------------------------------------------------------
# DLL supply
# ------------------------------------------------------------------------------

DLL_SUPPLY_BREAK   ?=
DLL_SUPPLY_DIR      = $(FLOW_ROOT)/build/dll_supply
DLL_SUPPLY_ODB     ?= $(FLOW_ROOT)/build/flow/fac_top/results/asap7/fac_top/base/6_final.odb
DLL_SUPPLY_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/fac_top

dll_supply_log = $(DLL_SUPPLY_DIR)/$(or $(DLL_SUPPLY_BREAK),final).log

dll-supply:
	@mkdir -p $(DLL_SUPPLY_DIR)/break
	@odb=$(DLL_SUPPLY_ODB); netlist=$(DLL_SUPPLY_SIGNOFF)/layout/final.pg.v; source_odb=; \
	case "$(DLL_SUPPLY_BREAK)" in \
	  "") ;; \
	  via) \
	    source_odb=$$odb; odb=$(DLL_SUPPLY_DIR)/break/6_final.odb; rm -f $$odb; \
	    DLL_SUPPLY_SOURCE_ODB=$$source_odb DLL_SUPPLY_BROKEN_ODB=$$odb \
	      openroad -no_init -no_splash -threads $(HANDOFF_CORES) -exit $(FLOW_ROOT)/scripts/dll_supply/join_via.tcl \
	      > $(DLL_SUPPLY_DIR)/break/join_via.log 2>&1 || { echo "DLL SUPPLY FAIL scratch database not written"; exit 1; } ;; \
	  pin) \
	    sed '0,/\.VDD(VDD)/s//.VDD(VDDDLL)/' $$netlist > $(DLL_SUPPLY_DIR)/break/final.pg.v; \
	    netlist=$(DLL_SUPPLY_DIR)/break/final.pg.v ;; \
	  missing) odb=$(DLL_SUPPLY_DIR)/break/missing.odb ;; \
	  *) echo "DLL SUPPLY FAIL unknown DLL_SUPPLY_BREAK $(DLL_SUPPLY_BREAK)"; exit 1 ;; \
	esac; \
	DLL_SUPPLY_ODB=$$odb DLL_SUPPLY_SOURCE_ODB=$$source_odb DLL_SUPPLY_NETLIST=$$netlist \
	  DLL_SUPPLY_REPORT=$(DLL_SUPPLY_SIGNOFF)/report.json DLL_SUPPLY_BUMPS=$(FLOW_ROOT)/flow/fac_top/bumps.csv \
	  timeout 1800 openroad -no_init -no_splash -threads $(HANDOFF_CORES) -exit $(FLOW_ROOT)/scripts/dll_supply/dll_supply.tcl \
	  > $(dll_supply_log) 2>&1; status=$$?; \
	grep "^DLL SUPPLY" $(dll_supply_log) || tail -20 $(dll_supply_log); \
	[ $$status -eq 0 ] && grep -q "^DLL SUPPLY PASS" $(dll_supply_log) || \
	  { grep -q "^DLL SUPPLY FAIL$$" $(dll_supply_log) || echo "DLL SUPPLY FAIL session ended with status $$status"; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views go to build/handoff/views with their MANIFEST, from the routed
# databases and each level's sign-off run. Neither target rebuilds a level.
handoff:
	@mkdir -p $(FLOW_ROOT)/build/handoff
	@( FLOW_HOME=$(FLOW_HOME) HANDOFF_CORES=$(HANDOFF_CORES) \
	  $(FLOW_ROOT)/scripts/handoff/handoff.sh; echo $$? > $(FLOW_ROOT)/build/handoff/handoff.status ) 2>&1 | \
	  tee $(FLOW_ROOT)/build/handoff/handoff.log; exit $$(cat $(FLOW_ROOT)/build/handoff/handoff.status)

handoff_check_log = $(FLOW_ROOT)/build/handoff/check$(if $(HANDOFF_CHECK_BREAK),_$(HANDOFF_CHECK_BREAK)).log

handoff-check:
	@mkdir -p $(FLOW_ROOT)/build/handoff
	@( FLOW_HOME=$(FLOW_HOME) HANDOFF_CORES=$(HANDOFF_CORES) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  HANDOFF_CHECK_BREAK=$(HANDOFF_CHECK_BREAK) \
	  $(FLOW_ROOT)/scripts/handoff/handoff_check.sh; echo $$? > $(FLOW_ROOT)/build/handoff/check.status ) 2>&1 | \
	  tee $(handoff_check_log); exit $$(cat $(FLOW_ROOT)/build/handoff/check.status)
