# ------------------------------------------------------------------------------
# Makefile : Sweetgale-FAC build, check and sign-off targets
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/top.mk
include scripts/physical_checks.mk
include scripts/sim_checks.mk
include scripts/handoff.mk
include scripts/budgets.mk

SIGNOFF ?= signoff
LEVELS   = fac_bank fac_dram fac_top

.PHONY: all check bench mutants early model signoff signoff-% own-checks clean-stamps

all: top-final

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

check:
	scripts/run_checks.sh

bench:
	$(SIGNOFF) run signoff/fac_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/fac_top.toml --only mutants --out build/signoff/mutants

early: bank-gpl dram-synth top-synth
	$(SIGNOFF) run signoff/fac_bank.toml --early build/flow/fac_bank/results/asap7/fac_bank/base/3_3_place_gp.odb --out build/signoff/early_fac_bank
	$(SIGNOFF) run signoff/fac_dram.toml --early build/flow/fac_dram/results/asap7/fac_dram/base/1_2_yosys.v --out build/signoff/early_fac_dram
	$(SIGNOFF) run signoff/fac_top.toml --early build/flow/fac_top/results/asap7/fac_top/base/1_2_yosys.v --out build/signoff/early_fac_top

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level to GDS, the sign-off command on each, then the project's own
# checks. A failing level does not stop the others, and the target fails if
# any of them failed. SIGNOFF_CORES pins the command's threads.
SIGNOFF_CORES ?= 4

signoff:
	@status=0; \
	$(MAKE) --no-print-directory top-final || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$*

own-checks:
	@status=0; \
	for check in flat-timing budgets-check physical flat-ir scan-flush reset-x dll-supply; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

clean-stamps: bank-clean dram-clean top-clean
