# ------------------------------------------------------------------------------
# Makefile : Sweetgale-FAC build, check and sign-off targets
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/top.mk
include scripts/physical_checks.mk
include scripts/sim_checks.mk

SIGNOFF ?= signoff
LEVELS   = fac_bank fac_dram fac_top

.PHONY: all check bench mutants early model signoff clean-stamps

all: bank-place dram-place top-place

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
# Protocol models
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

clean-stamps: bank-clean dram-clean top-clean
