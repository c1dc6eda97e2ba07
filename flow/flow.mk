# ------------------------------------------------------------------------------
# flow.mk : partition flow targets with content stamps
# ------------------------------------------------------------------------------

# Each stage keeps the sha256 of its inputs (files, the previous stage's stamp
# and its own ORFS command line) in build/flow/<level>/stamps. A stage whose
# stamp matches is skipped, whatever the file dates say.
#
# Pin placement keeps the floorplan's pins only while FOOTPRINT_TCL is set,
# and the place stage erases floorplan variables, so KEEP_VARS=1 is given to
# that one step.
#
# Set GATE_BREAK=sdc, unconstrained, macro or supply to show the matching gate
# failing, and CHECK_BREAK=1 to show scripts/check_floorplan.tcl failing.

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
FLOW_CORES  ?= 4
# Threads from the clock tree on, where detailed routing takes most of the
# time. Both counts are part of each stage's stamp, so a run repeats at them.
ROUTE_CORES ?= 8
# Each partition keeps the counts that its stamps were made with (the bank
# four and four, the DRAM partition eight and eight), whatever the top uses,
# so that a build from a clean clone repeats the recorded runs.
bank_FLOW_CORES  ?= 4
bank_ROUTE_CORES ?= 4
dram_FLOW_CORES  ?= 8
dram_ROUTE_CORES ?= 8
FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATE_BREAK  ?=
CHECK_BREAK ?=
PYTHON_EXE  ?= python3

# The timing ECO after routing fits each port register's setup and hold
# window by Vt swaps, then repairs what is left with new cells, legalised
# alone and routed incrementally. ECO_VT_ONLY=1, the default, stops after
# the swaps, which keep every wire: on the bank in run 022 the incremental
# route of one added hold buffer stayed at 138 M1 and M2 spacing faults and
# did not converge. The margins are in ps against the stage's own
# extraction, which read setup about 8.5 ps worse and hold 3.6 to 4.7 ps
# better than sign-off's on both partitions (run 018).
ECO_SETUP_MARGIN ?= -6
ECO_HOLD_MARGIN  ?= 6
ECO_VT_ONLY      ?= 1

# The DRAM partition's detailed routing stops after six iterations, and
# anything left is reported by the check. Without the hook below it stood
# at 11 violations from the fifth iteration on, at 11 to 15 minutes an
# iteration (run 026). With it, the last of these iterations ends clean.
dram_ROUTE_ITERATIONS ?= 6

# Before detailed routing, the DRAM partition repairs slow nets, splits its
# scan-enable nets by location, routes the queue's clock roots with the
# default rule and moves one crowded register. The edits are made in memory
# on the global-routing database, so 5_1_grt.odb and the views written from
# it stay as they are.
dram_ROUTE_HOOK ?= $(FLOW_ROOT)/flow/scripts/route_prepare.tcl

# The platform overwrites DONT_USE_CELLS from a design config, so the list
# is given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

COMMON_RTL = $(FLOW_ROOT)/rtl/common/fac_pkg.sv \
             $(filter-out %/fac_pkg.sv,$(wildcard $(FLOW_ROOT)/rtl/common/fac_*.sv))

BANK_RTL ?= $(COMMON_RTL) $(wildcard $(FLOW_ROOT)/rtl/bank/*.sv)
BANK_SDC ?= $(FLOW_ROOT)/constraints/fac_bank.func.sdc
DRAM_RTL ?= $(COMMON_RTL) $(wildcard $(FLOW_ROOT)/rtl/dram/*.sv)
DRAM_SDC ?= $(FLOW_ROOT)/constraints/fac_dram.func.sdc

FLOORPLAN_HOOKS = pins.tcl scan_swap.tcl macro_keepout.tcl pdn.tcl tapcell.tcl
GPL_HOOKS       = post_global_place.tcl scan_stitch.tcl scan_order.tcl
PLACE_HOOKS     = place_repair.tcl place_report.tcl
CTS_HOOKS       = cts_prepare.tcl cts_repair.tcl clock_balance.tcl macro_clock.tcl

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# $(1) work folder, $(2) stage, $(3) previous stage, $(4) input files,
# $(5) command
define run_stage
	@mkdir -p $(1)/stamps
	@hash=$$( (cat $(4) $(1)/stamps/$(3).sha 2>/dev/null; echo '$(5)') | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(1)/stamps/$(2).sha 2>/dev/null)" ]; then \
	  echo "$(2): inputs unchanged, skipped"; \
	else \
	  rm -f $(1)/stamps/$(2).sha; \
	  echo "$(2): running"; \
	  start=$$(date +%s); \
	  ( $(5) ) > $(1)/$(2).log 2>&1 || { tail -40 $(1)/$(2).log; echo "$(2): FAILED, see $(1)/$(2).log"; exit 1; }; \
	  echo "$(2): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(1)/stamps/$(2).sha; \
	fi
endef

# ------------------------------------------------------------------------------
# Partition rules
# ------------------------------------------------------------------------------

# $(1) target prefix, $(2) level, $(3) RTL variable, $(4) SDC variable,
# $(5) macro LEFs
define partition_rules

$(1)_WORK    = $(FLOW_ROOT)/build/flow/$(2)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/base
$(1)_BUDGETS          = $(FLOW_ROOT)/constraints/budgets/$(2).func.sdc
$(1)_SYNTH_INPUTS     = $(FLOW_ROOT)/flow/synth.mk $(FLOW_ROOT)/flow/$(2)/config.mk $$($(1)_BUDGETS)
$(1)_FLOORPLAN_INPUTS = $(FLOW_ROOT)/flow/floorplan.mk $(FLOW_ROOT)/flow/$(2)/floorplan.mk \
                        $$(addprefix $(FLOW_ROOT)/flow/scripts/,$(2)_macros.tcl $(FLOORPLAN_HOOKS))
$(1)_GPL_INPUTS       = $(FLOW_ROOT)/flow/place.mk $$(addprefix $(FLOW_ROOT)/flow/scripts/,$(GPL_HOOKS))
$(1)_PLACE_INPUTS     = $$(addprefix $(FLOW_ROOT)/flow/scripts/,$(PLACE_HOOKS))
$(1)_VIEW_INPUTS      = $(FLOW_ROOT)/flow/scripts/views.tcl $$($(4)) $$($(1)_BUDGETS)
$(1)_CTS_INPUTS       = $(FLOW_ROOT)/flow/backend.mk $(FLOW_ROOT)/flow/$(2)/backend.mk \
                        $$(addprefix $(FLOW_ROOT)/flow/scripts/,$(CTS_HOOKS))
$(1)_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(2)/config.mk \
               WORK_HOME=$$($(1)_WORK) NUM_CORES=$$($(1)_FLOW_CORES) \
               "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
               "VERILOG_FILES=$$(abspath $$($(3)))" SDC_FILE=$$(abspath $$($(4)))
$(1)_BACKEND = $$(subst NUM_CORES=$$($(1)_FLOW_CORES),NUM_CORES=$$($(1)_ROUTE_CORES),$$(subst /$(2)/config.mk,/$(2)/backend.mk,$$($(1)_ORFS)))

.PHONY: $(1)-synth $(1)-floorplan $(1)-gpl $(1)-gate $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
.PHONY: $(1)-views $(1)-check $(1)-image $(1)-clean

$(1)-synth:
	@test -n "$$(filter %/$(2).sv,$$($(3)))" || { echo "$(2): no RTL for $(2)"; exit 1; }
	@test -f $$($(4)) || { echo "$(2): no SDC at $$($(4))"; exit 1; }
	$$(call run_stage,$$($(1)_WORK),1_synth,,$$($(3)) $$($(4)) $$($(1)_SYNTH_INPUTS),$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$$$" $$($(1)_WORK)/reports/asap7/$(2)/base/synth_stat.txt | \
	  awk '{print "$(2): " $$$$1 " cells, " $$$$2 " um2 after synthesis"}'

$(1)-floorplan: $(1)-synth
	$$(call run_stage,$$($(1)_WORK),2_floorplan,1_synth,$$($(1)_FLOORPLAN_INPUTS),$$($(1)_ORFS) do-floorplan)

$(1)-gpl: $(1)-floorplan
	$$(call run_stage,$$($(1)_WORK),3_gpl,2_floorplan,$$($(1)_GPL_INPUTS),$$($(1)_ORFS) do-3_1_place_gp_skip_io && $$($(1)_ORFS) KEEP_VARS=1 do-3_2_place_iop && $$($(1)_ORFS) do-3_3_place_gp)
	$$(MAKE) --no-print-directory $(1)-gate

# Runs every time: it reads the committed SDC and is quick.
$(1)-gate:
	@$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/gate_checks.tcl \
	  RUN_LOG_NAME_STEM=3_gate GATE_ODB=3_3_place_gp.odb GATE_SDC=$$($(4)) \
	  GATE_BREAK=$(GATE_BREAK) > $$($(1)_WORK)/3_gate.log 2>&1; status=$$$$?; \
	  grep -E "GATE|not found|open supply|Error" $$($(1)_WORK)/3_gate.log; exit $$$$status

$(1)-place: $(1)-gpl
	$$(call run_stage,$$($(1)_WORK),3_place,3_gpl,$$($(1)_PLACE_INPUTS),$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@grep -E "^(wns|tns|worst path|  (startpoint|endpoint))" $$($(1)_WORK)/reports/asap7/$(2)/base/3_place_timing.rpt || true

$(1)-cts: $(1)-place
	$$(call run_stage,$$($(1)_WORK),4_cts,3_place,$$($(1)_CTS_INPUTS),$$($(1)_BACKEND) do-cts)
	@grep -E "^CTS:|^(worst slack|tns)" $$($(1)_WORK)/logs/asap7/$(2)/base/4_1_cts.log || true

$(1)-grt: $(1)-cts
	$$(call run_stage,$$($(1)_WORK),5_grt,4_cts,$(FLOW_ROOT)/flow/scripts/grt_repair.tcl,$$($(1)_BACKEND) do-5_1_grt)

$(1)-route: $(1)-grt
	$$(call run_stage,$$($(1)_WORK),5_route,5_grt,$$($(1)_ROUTE_HOOK),$$($(1)_BACKEND)$$(if $$($(1)_ROUTE_ITERATIONS), DETAILED_ROUTE_END_ITERATION=$$($(1)_ROUTE_ITERATIONS))$$(if $$($(1)_ROUTE_HOOK), PRE_DETAIL_ROUTE_TCL=$$($(1)_ROUTE_HOOK)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO on extracted wires, from 5_3_fillcell.odb into 5_route.odb,
# which the final report and GDS read (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN).
$(1)-eco: $(1)-route
	$$(call run_stage,$$($(1)_WORK),5_eco,5_route,$(FLOW_ROOT)/flow/scripts/eco.tcl$(if $(filter 0,$(ECO_VT_ONLY)), $(FLOW_ROOT)/flow/scripts/eco_route.tcl),$$($(1)_BACKEND) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_VT_ONLY=$(ECO_VT_ONLY))
	@grep -E "^ECO:" $$($(1)_WORK)/logs/asap7/$(2)/base/5_4_eco.log || true

$(1)-final: $(1)-eco
	$$(call run_stage,$$($(1)_WORK),6_final,5_eco,,$$($(1)_BACKEND) do-finish && $$($(1)_BACKEND) do-gds)

# One session a corner, each with its own stamp.
$(1)-views: $(1)-final
	$$(call run_stage,$$($(1)_WORK),view_slow,6_final,$$($(1)_VIEW_INPUTS),$$($(1)_BACKEND) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=view_slow VIEW_CORNER=slow VIEW_SDC=$$(abspath $$($(4))))
	$$(call run_stage,$$($(1)_WORK),view_typ,6_final,$$($(1)_VIEW_INPUTS),$$($(1)_BACKEND) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=view_typ VIEW_CORNER=typ VIEW_SDC=$$(abspath $$($(4))))
	$$(call run_stage,$$($(1)_WORK),view_fast,6_final,$$($(1)_VIEW_INPUTS),$$($(1)_BACKEND) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=view_fast VIEW_CORNER=fast VIEW_SDC=$$(abspath $$($(4))))
	@grep -h "FLW-0992" $$($(1)_WORK)/view_*.log

$(1)-check:
	@$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check CHECK_ODB=$$(or $$(CHECK_ODB),3_3_place_gp.odb) \
	  CHECK_BREAK=$(CHECK_BREAK) > $$($(1)_WORK)/3_check.log 2>&1; status=$$$$?; \
	  grep -E "^(CHECK|FLOORPLAN)|Error" $$($(1)_WORK)/3_check.log; exit $$$$status

$(1)-image:
	@ODB_FILE=$$($(1)_RESULTS)/3_place.odb DEF_FILE=$$($(1)_WORK)/3_place.def \
	  openroad -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl > $$($(1)_WORK)/image.log 2>&1
	@LAYOUT_DEF=$$($(1)_WORK)/3_place.def LAYOUT_PNG=$$($(1)_WORK)/$(2)_placed.png \
	  LAYOUT_LEFS="$(LAYOUT_LEFS) $(5)" $(PYTHON_EXE) $(FLOW_ROOT)/flow/scripts/save_layout.py

$(1)-clean:
	rm -rf $$($(1)_WORK)/stamps

endef

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS  = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(eval $(call partition_rules,bank,fac_bank,BANK_RTL,BANK_SDC,$(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram7_128x64.lef))
$(eval $(call partition_rules,dram,fac_dram,DRAM_RTL,DRAM_SDC,$(PLATFORM_LEF)/fakeram7_64x256.lef))
