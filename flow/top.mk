# ------------------------------------------------------------------------------
# top.mk : fac_top flow targets with content stamps
# ------------------------------------------------------------------------------

# Stages reuse run_stage from flow.mk, so a stage is run again when the
# content of its inputs, the previous stage's stamp or its command changes.
# Pin placement is given KEEP_VARS=1, as in the partitions, or the place
# stage drops FOOTPRINT_TCL and the I/O placer moves every port.
#
# Set TOP_CHECK_BREAK=track or bump to see the floorplan check fail once, and
# TOP_PARTITION_VIEWS=planned to build on the planned partition views even
# where a placed partition exists.

TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ifeq ($(origin run_stage),undefined)
include $(TOP_MK_DIR)/flow.mk
endif

TOP_CHECK_BREAK     ?=
TOP_PARTITION_VIEWS ?= routed

TOP_FLOW     = $(FLOW_ROOT)/flow/fac_top
TOP_WORK     = $(FLOW_ROOT)/build/flow/fac_top
TOP_RESULTS  = $(TOP_WORK)/results/asap7/fac_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/fac_top/base
TOP_ABSTRACT = $(TOP_WORK)/abstract

TOP_RTL = $(FLOW_ROOT)/rtl/common/fac_pkg.sv \
          $(filter-out %/fac_pkg.sv $(wildcard $(FLOW_ROOT)/rtl/common/fac_sram_*.sv),$(wildcard $(FLOW_ROOT)/rtl/common/fac_*.sv)) \
          $(wildcard $(FLOW_ROOT)/rtl/top/*.sv)
TOP_SDC = $(FLOW_ROOT)/constraints/fac_top.func.sdc

TOP_INPUTS = $(FLOW_ROOT)/flow/synth.mk $(TOP_FLOW)/config.mk
TOP_VIEWS  = $(addprefix $(TOP_ABSTRACT)/,fac_bank.lef fac_bank.lib fac_dram.lef fac_dram.lib) \
             $(wildcard $(FLOW_ROOT)/macros/dram_phy/dram_phy.lef $(FLOW_ROOT)/macros/dram_phy/dram_phy_ss.lib)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
           WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_CORES) \
           "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
           "VERILOG_FILES=$(TOP_RTL)" SDC_FILE=$(TOP_SDC)

TOP_BACKEND = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(ROUTE_CORES),$(subst $(TOP_FLOW)/config.mk,$(TOP_FLOW)/backend.mk,$(TOP_ORFS)))

TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_FLOW)/,floorplan.mk pins.tcl macros.tcl regions.tcl tapcell.tcl pdn.tcl pdn_dll.tcl bumps.csv) \
                      $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
TOP_GPL_HOOKS       = $(FLOW_ROOT)/flow/place.mk $(TOP_FLOW)/place.mk $(TOP_FLOW)/scan_stitch.tcl \
                      $(FLOW_ROOT)/flow/scripts/scan_order.tcl
TOP_PLACE_HOOKS     = $(addprefix $(TOP_FLOW)/,fence_release.tcl place_repair.tcl west_spine.tcl)
TOP_CTS_HOOKS       = $(FLOW_ROOT)/flow/backend.mk $(TOP_FLOW)/backend.mk \
                      $(addprefix $(TOP_FLOW)/,cts_prepare.tcl cts_repair.tcl cfg_clock.tcl clock_reach.tcl west_spine.tcl) \
                      $(addprefix $(FLOW_ROOT)/flow/scripts/,$(CTS_HOOKS)) \
                      $(addprefix $(TOP_ABSTRACT)/,fac_bank_fast.lib fac_dram_fast.lib fac_bank.clock fac_dram.clock)

.PHONY: top-abstract top-synth top-floorplan top-gpl top-gate top-place top-cts top-grt top-route top-eco top-final
.PHONY: top-check top-image top-routed-image top-clean

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# A routed partition gives its abstract LEF and its slow and fast Liberty
# views, each written in a session of its own (views.tcl). With
# TOP_PARTITION_VIEWS=placed, abstract.tcl writes a slow view from the placed
# database instead, and until then placeholder.tcl writes the planned outline
# and pin windows. With TOP_PARTITION_VIEWS=grt, views.tcl writes the slow and
# fast views from the partition's global-routing database with wires estimated
# from placement, so that the top can be built while the partitions route.
# The top is built on the routed views by default, the ones that sign-off
# reads: on the global-routing views the top read 145.8 ps less hold at the
# bank's eject pins than sign-off did (run 034).
# $(1) level, $(2) source folder of its RTL, $(3) target prefix, $(4) SDC
# variable
define top_view_rule
$(1)_PLACED  = $$(if $$(filter placed,$(TOP_PARTITION_VIEWS)),$$(wildcard $(FLOW_ROOT)/build/flow/$(1)/results/asap7/$(1)/base/3_place.odb))
$(1)_VIEWS   = $(FLOW_ROOT)/build/flow/$(1)/results/asap7/$(1)/base

ifeq ($(TOP_PARTITION_VIEWS),routed)
top-abstract-$(1): $(3)-views
	@mkdir -p $(TOP_ABSTRACT)
	cp $$($(1)_VIEWS)/$(1).lef $(TOP_ABSTRACT)/$(1).lef
	cp $$($(1)_VIEWS)/$(1)_slow.lib $(TOP_ABSTRACT)/$(1).lib
	cp $$($(1)_VIEWS)/$(1)_fast.lib $(TOP_ABSTRACT)/$(1)_fast.lib
	cp $$($(1)_VIEWS)/$(1)_slow.clock $(TOP_ABSTRACT)/$(1).clock
else ifeq ($(TOP_PARTITION_VIEWS),grt)
top-abstract-$(1): $(3)-grt
	@test -f $$($(1)_VIEWS)/5_1_grt.odb || { echo "top: $(1) has no global-routing database"; exit 1; }
	$$(call run_stage,$(TOP_WORK),view_$(1)_slow,,$$($(1)_VIEWS)/5_1_grt.odb $$($(3)_VIEW_INPUTS),$$(subst NUM_CORES=$$($(3)_ROUTE_CORES),NUM_CORES=$(ROUTE_CORES),$$($(3)_BACKEND)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=view_grt_slow VIEW_CORNER=slow VIEW_SDC=$$(abspath $$($(4))) VIEW_ODB=$$($(1)_VIEWS)/5_1_grt.odb VIEW_DIR=$(TOP_ABSTRACT)/grt)
	$$(call run_stage,$(TOP_WORK),view_$(1)_fast,,$$($(1)_VIEWS)/5_1_grt.odb $$($(3)_VIEW_INPUTS),$$(subst NUM_CORES=$$($(3)_ROUTE_CORES),NUM_CORES=$(ROUTE_CORES),$$($(3)_BACKEND)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=view_grt_fast VIEW_CORNER=fast VIEW_SDC=$$(abspath $$($(4))) VIEW_ODB=$$($(1)_VIEWS)/5_1_grt.odb VIEW_DIR=$(TOP_ABSTRACT)/grt)
	cp $(TOP_ABSTRACT)/grt/$(1).lef $(TOP_ABSTRACT)/$(1).lef
	cp $(TOP_ABSTRACT)/grt/$(1)_slow.lib $(TOP_ABSTRACT)/$(1).lib
	cp $(TOP_ABSTRACT)/grt/$(1)_fast.lib $(TOP_ABSTRACT)/$(1)_fast.lib
	cp $(TOP_ABSTRACT)/grt/$(1)_slow.clock $(TOP_ABSTRACT)/$(1).clock
else
top-abstract-$(1):
	@mkdir -p $(TOP_ABSTRACT)
ifneq ($$($(1)_PLACED),)
	$$(call run_stage,$(TOP_WORK),view_$(1),,$$($(1)_PLACED) $(FLOW_ROOT)/constraints/$(1).func.sdc $(TOP_FLOW)/abstract.tcl,$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=view_$(1) ABSTRACT_DESIGN=$(1) ABSTRACT_ODB=$$($(1)_PLACED) ABSTRACT_SDC=$(FLOW_ROOT)/constraints/$(1).func.sdc ABSTRACT_DIR=$(TOP_ABSTRACT))
else
	$$(call run_stage,$(TOP_WORK),view_$(1),,$(COMMON_RTL) $(wildcard $(FLOW_ROOT)/rtl/$(2)/*.sv) $(TOP_FLOW)/placeholder.tcl,env PROJECT_DIR=$(FLOW_ROOT) ABSTRACT_DIR=$(TOP_ABSTRACT) PLACEHOLDERS=$(1) FLOW_HOME=$(FLOW_HOME) yosys -q -c $(TOP_FLOW)/placeholder.tcl)
endif
endif
endef

$(eval $(call top_view_rule,fac_bank,bank,bank,BANK_SDC))
$(eval $(call top_view_rule,fac_dram,dram,dram,DRAM_SDC))

top-abstract: top-abstract-fac_bank top-abstract-fac_dram
	@for view in fac_bank fac_dram; do \
	  grep -q "^MACRO $$view" $(TOP_ABSTRACT)/$$view.lef || { echo "top: no LEF for $$view"; exit 1; }; \
	  head -3 $(TOP_ABSTRACT)/$$view.lef | grep -q placeholder && echo "top: $$view from its planned outline" || echo "top: $$view from its $(TOP_PARTITION_VIEWS) database"; \
	done

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

top-synth: top-abstract
	@test -f $(TOP_SDC) || { echo "fac_top: no SDC at $(TOP_SDC)"; exit 1; }
	$(call run_stage,$(TOP_WORK),1_synth,,$(TOP_RTL) $(TOP_SDC) $(TOP_INPUTS) $(TOP_VIEWS),$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@awk '/ cells$$/ && !total { total = $$1; area = $$2 } \
	  / (fac_bank|fac_dram|dram_phy)$$/ && !($$3 in seen) { seen[$$3] = 1; blocks += $$1; block_area += $$2 } \
	  END { printf "fac_top: %d cells of its own, %.0f um2 after synthesis\n", total - blocks, area - block_area }' \
	  $(TOP_REPORTS)/synth_stat.txt

top-floorplan: top-synth
	$(call run_stage,$(TOP_WORK),2_floorplan,1_synth,$(TOP_FLOW)/config.mk $(TOP_FLOORPLAN_HOOKS),$(TOP_ORFS) do-floorplan)

top-gpl: top-floorplan
	$(call run_stage,$(TOP_WORK),3_gpl,2_floorplan,$(TOP_GPL_HOOKS),$(TOP_ORFS) do-3_1_place_gp_skip_io && $(TOP_ORFS) KEEP_VARS=1 do-3_2_place_iop && $(TOP_ORFS) do-3_3_place_gp)
	$(MAKE) --no-print-directory top-gate

top-place: top-gpl
	$(call run_stage,$(TOP_WORK),3_place,3_gpl,$(TOP_PLACE_HOOKS),$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@grep -E "^(wns|tns|worst path|  (startpoint|endpoint))" $(TOP_REPORTS)/3_place_timing.rpt || true
	$(MAKE) --no-print-directory top-image

top-cts: top-place
	$(call run_stage,$(TOP_WORK),4_cts,3_place,$(TOP_CTS_HOOKS),$(TOP_BACKEND) do-cts)
	@grep -E "^CTS:|^(worst slack|tns)" $(TOP_WORK)/logs/asap7/fac_top/base/4_1_cts.log || true

# Global routing opens M7 over the partitions by a hook of its own, and
# detailed routing goes back to M7 as its top layer (grt_layers.tcl). The
# repair after global routing is the top's own (fac_top/grt_repair.tcl). Its
# iterations are bounded, since the DRAM partition's routing spent 22 of 27
# on a few edge pins (run 012); what is left is for sign-off to list.
# Run 021 reached 24 violations at the fifth iteration, with the first three
# taking 20 to 26 minutes each on eight threads, so 12 iterations bound it.
# With the timing ECO on (TOP_ECO_REPAIR=1), the route stage's wires serve
# only the ECO's extraction: the ECO's own route keeps every guide and lays
# the whole block again (eco_route.tcl; 40,743 markers after its first
# iteration in run 030, where the route stage's first read 37,679 in
# run 026). The route stage then stops after its first iteration, which
# gives every net its wires, and leaves antenna repair to the ECO's route.
TOP_ECO_REPAIR ?= 0
ifeq ($(TOP_ECO_REPAIR),1)
TOP_ROUTE_ITERATIONS ?= 1
TOP_ROUTE_ANTENNA    = SKIP_ANTENNA_REPAIR_POST_DRT=1
else
TOP_ROUTE_ITERATIONS ?= 12
TOP_ROUTE_ANTENNA    =
endif
# In run 020 global routing kept about 2,000 gcells over capacity at a
# derating of 0.15 and of 0.10: M6 beside the DFI pins of the PHY and of
# the DRAM partition (x 180 to 189 um, y 40 to 48 and 115), where about 280
# nets change layer for pins on every M7 track, and M4 and M5 in the west
# ring strip. Run 019's detailed routing left none of its last 62
# violations in either place, so global routing keeps its overflow and
# detailed routing resolves it. The stock stage's last
# incremental route stops on overflow, so the top runs its own stage
# (global_route.tcl), whose run target passes no exit status: the database
# it writes last is the test.
# Repair at global routing is left out (0 rounds) until the top's long wires
# are mended: in run 020 the first round had not passed ten moves after
# eight minutes.
TOP_GRT_REPAIR_ROUNDS ?= 1
top-grt: top-cts
	$(call run_stage,$(TOP_WORK),5_grt,4_cts,$(addprefix $(TOP_FLOW)/,global_route.tcl grt_layers.tcl clock_retune.tcl grt_repair.tcl),rm -f $(TOP_RESULTS)/5_1_grt.odb && $(TOP_BACKEND) TOP_FLOW=$(TOP_FLOW) TOP_GRT_REPAIR_ROUNDS=$(TOP_GRT_REPAIR_ROUNDS) run RUN_SCRIPT=$(TOP_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && test -f $(TOP_RESULTS)/5_1_grt.odb)

top-route: top-grt
	$(call run_stage,$(TOP_WORK),5_route,5_grt,$(TOP_FLOW)/route_layers.tcl,$(TOP_BACKEND) PRE_DETAIL_ROUTE_TCL=$(TOP_FLOW)/route_layers.tcl DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_ANTENNA) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The top's ECO stage lands M9 on the PHY's supply pins (phy_supply.tcl).
# M8 and M9 carry no signal, so no wire changes. TOP_ECO_REPAIR=1 runs the
# timing ECO as well: it delays register groups by their own slack on
# extracted wires and mends slow clock and port edges (eco_top.tcl), then
# repairs slew and timing with new cells and routes them incrementally. Up
# to run 029 that route cleared the guides of the routed nets, and the
# router then routed the new nets blind to the old wires and left the old
# nets without wires: run 029 ended with no marker and 41,386 nets
# unrouted. The route now keeps every guide and lays the whole block again
# (eco_route.tcl), which no run has taken to its end yet, so the ECO is not
# part of the build.
# The ECO also moves each block's clock pin to the registers' mean less
# the lead of the block's routed view, since the partitions' port budgets
# count from the top's mean (eco_top.tcl).
TOP_ECO_ROUTE_ITERATIONS ?= 40
TOP_ECO_SETUP_MARGIN     ?= 10
TOP_ECO_HOLD_MARGIN      ?= 6
TOP_ECO_SUPPLY = $(addprefix $(TOP_FLOW)/,supply_stage.tcl phy_supply.tcl phy_supply.csv)
# The ECO times the partitions by the views of their routed databases, as
# sign-off does: on the global-routing views the DFI hold into the PHY read
# +19.4 ps at FF where the flat run read -2.4 ps (run 027).
TOP_ECO_SLOW_VIEWS = $(foreach level,fac_bank fac_dram,$(FLOW_ROOT)/build/flow/$(level)/results/asap7/$(level)/base/$(level)_slow.lib) \
                     $(FLOW_ROOT)/macros/dram_phy/dram_phy_ss.lib
TOP_ECO_FAST_VIEWS = $(foreach level,fac_bank fac_dram,$(FLOW_ROOT)/build/flow/$(level)/results/asap7/$(level)/base/$(level)_fast.lib) \
                     $(FLOW_ROOT)/macros/dram_phy/dram_phy_ff.lib
# Each block's lead, its routed view's registers' mean arrival at SS, or
# the PHY's 110 ps, read when the stage runs, after the views are written.
TOP_ECO_LEAD_FILES = $(foreach level,fac_bank fac_dram,$(FLOW_ROOT)/build/flow/$(level)/results/asap7/$(level)/base/$(level)_slow.clock)
TOP_ECO_LEADS      = fac_bank $(shell cat $(word 1,$(TOP_ECO_LEAD_FILES)) 2>/dev/null) \
                     fac_dram $(shell cat $(word 2,$(TOP_ECO_LEAD_FILES)) 2>/dev/null) dram_phy 110
TOP_ECO_HOOKS  = PHY_SUPPLY=$(TOP_FLOW)/phy_supply.csv \
                 "ECO_BLOCK_LEADS=$(TOP_ECO_LEADS)" \
                 PRE_ECO_GLOBAL_ROUTE_TCL=$(TOP_FLOW)/grt_layers.tcl \
                 PRE_ECO_REPAIR_TCL=$(TOP_FLOW)/eco_top.tcl \
                 PRE_ECO_DETAIL_ROUTE_TCL=$(TOP_FLOW)/route_layers.tcl \
                 TOP_ECO_PORT_REGISTERS="u_ring_west.* u_ring_east.*" \
                 "SLOW_MACRO_LIBS=$(TOP_ECO_SLOW_VIEWS)" "FAST_MACRO_LIBS=$(TOP_ECO_FAST_VIEWS)" \
                 ECO_EDGE_KEEPOUT=2 ECO_PIN_KEEPOUT=8 "ECO_PIN_KEEPOUT_EDGES=west east"
ifeq ($(TOP_ECO_REPAIR),1)
top-eco: top-route bank-views dram-views
	$(call run_stage,$(TOP_WORK),5_eco,5_route,$(addprefix $(FLOW_ROOT)/flow/scripts/,eco.tcl eco_route.tcl) $(TOP_ECO_SUPPLY) $(addprefix $(TOP_FLOW)/,eco_top.tcl grt_layers.tcl route_layers.tcl) $(TOP_ECO_SLOW_VIEWS) $(TOP_ECO_FAST_VIEWS) $(TOP_ECO_LEAD_FILES),$(TOP_BACKEND) $(TOP_ECO_HOOKS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_VT_ONLY=0 ECO_SKIP_VT=1 ECO_KEEP_VIOLATIONS=1 DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_ITERATIONS))
	@grep -E "^ECO:" $(TOP_WORK)/logs/asap7/fac_top/base/5_4_eco.log || true
else
top-eco: top-route
	$(call run_stage,$(TOP_WORK),5_eco,5_route,$(TOP_ECO_SUPPLY),$(TOP_BACKEND) PHY_SUPPLY=$(TOP_FLOW)/phy_supply.csv run RUN_SCRIPT=$(TOP_FLOW)/supply_stage.tcl RUN_LOG_NAME_STEM=5_4_supply)
	@grep -E "^PHY supply:" $(TOP_WORK)/logs/asap7/fac_top/base/5_4_supply.log || true
endif

# The final report's drop analysis stops on the M8 and M9 straps, which the
# platform gives no resistance (PSM-0021), and would feed the grid over all
# its straps: sign-off measures the drop from the bumps instead.
top-final: top-eco
	$(call run_stage,$(TOP_WORK),6_final,5_eco,$(wildcard $(FLOW_ROOT)/build/flow/fac_*/results/asap7/fac_*/base/6_final.gds),$(TOP_BACKEND) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-finish && $(TOP_BACKEND) do-gds)

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

# Both run every time and are quick. The session's own status is kept, since
# the filter on its log would hide a failure.
top-gate:
	@$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/gate_checks.tcl \
	  RUN_LOG_NAME_STEM=3_gate GATE_ODB=3_3_place_gp.odb GATE_SDC=$(TOP_SDC) \
	  GATE_BREAK=$(GATE_BREAK) > $(TOP_WORK)/gate.log 2>&1; status=$$?; \
	  grep -E "GATE|STA-|open supply|Error" $(TOP_WORK)/gate.log; exit $$status

top-check:
	@$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/check_top.tcl \
	  RUN_LOG_NAME_STEM=2_check CHECK_ODB=2_floorplan.odb TOP_CHECK_BREAK=$(TOP_CHECK_BREAK) \
	  > $(TOP_WORK)/check.log 2>&1; status=$$?; \
	  grep -E "^(TOPCHECK|off track|bump off)|Error" $(TOP_WORK)/check.log; exit $$status

top-image:
	@$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/layout_dump.tcl RUN_LOG_NAME_STEM=3_image \
	  LAYOUT_DUMP=$(TOP_WORK)/layout.txt > $(TOP_WORK)/image.log 2>&1 && \
	  klayout -b -r $(TOP_FLOW)/layout_image.py -rd dump=$(TOP_WORK)/layout.txt \
	  -rd png=$(TOP_WORK)/fac_top_placed.png >> $(TOP_WORK)/image.log 2>&1 || \
	  { tail $(TOP_WORK)/image.log; exit 1; }
	@echo "fac_top: picture in $(TOP_WORK)/fac_top_placed.png"

# The routed picture is the final report's routing view, scaled down for
# runs/ with ImageMagick.
top-routed-image:
	@convert $(TOP_REPORTS)/final_routing.webp.png -resize 900x -colors 64 $(TOP_WORK)/fac_top_routed.png
	@echo "fac_top: picture in $(TOP_WORK)/fac_top_routed.png"

top-clean:
	rm -rf $(TOP_WORK)/stamps
