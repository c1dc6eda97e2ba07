# ------------------------------------------------------------------------------
# budgets.mk : partition port budgets from the routed top
# ------------------------------------------------------------------------------

# make budgets copies the routed top, its sign-off parasitics and timing and
# the views it was built on into build/budgets/inputs, measures the partition
# ports in each mode at SS and FF, and writes constraints/budgets/*.sdc and
# the table of build/budgets/budgets.rst. BUDGETS_INPUTS=DIR reads an earlier
# copy instead, since the top may be rebuilt while the budgets run.
#
# To see it fail once:
#   BUDGETS_BREAK=spef     leaves the FF parasitics out
#   BUDGETS_BREAK=report   leaves sign-off's func SS timing out
#   BUDGETS_BREAK=clock    gives the bank's fast insertion delay an unreadable line
#   BUDGETS_BREAK=view     copies the bank's fast view as its slow one, which
#                          the top's sign-off run did not read
#
# make budgets-check times the flat design as make flat-timing does, in both
# modes at SS and FF, and holds every budget in constraints/budgets to the
# flat figure of its port group, counted from the partition's own mean
# clock arrival. It writes build/budgets/check. To see it fail once:
#   BUDGETS_CHECK_BREAK=optimistic  the bank's response output maximum cut by 150 ps
#   BUDGETS_CHECK_BREAK=missing     the bank's shift budgets left out

BUDGETS_DIR     = $(FLOW_ROOT)/build/budgets
BUDGETS_THREADS ?= 2
BUDGETS_MARGIN  ?= 20
BUDGETS_BREAK   ?=

ifeq ($(origin BUDGETS_INPUTS),undefined)
BUDGETS_INPUTS = $(BUDGETS_DIR)/inputs
budgets: budgets-inputs
endif

# A budget may be looser than the flat figure by at most 5 ps on a maximum
# and 2 ps on a minimum. These lie below the least setup and hold slack that
# a partition's sign-off keeps (the DRAM partition's +5.8 ps and +2.1 ps in
# run 026), so a budget within them cannot by itself make a port path that
# its partition closed fail in the flat run.
BUDGETS_CHECK_MAX_TOLERANCE ?= 5
BUDGETS_CHECK_MIN_TOLERANCE ?= 2
BUDGETS_CHECK_JOBS          ?= 2
BUDGETS_CHECK_BREAK         ?=

.PHONY: budgets budgets-inputs budgets-check

budgets-inputs:
	@BUDGETS_BREAK=$(BUDGETS_BREAK) $(FLOW_ROOT)/scripts/budgets/snapshot.sh $(BUDGETS_INPUTS)

budgets:
	@FLOW_HOME=$(FLOW_HOME) BUDGETS_THREADS=$(BUDGETS_THREADS) BUDGETS_MARGIN=$(BUDGETS_MARGIN) \
	  BUDGETS_BREAK=$(BUDGETS_BREAK) $(FLOW_ROOT)/scripts/budgets/budgets.sh $(BUDGETS_INPUTS)

budgets-check:
	@FLOW_HOME=$(FLOW_HOME) BUDGETS_CHECK_MAX_TOLERANCE=$(BUDGETS_CHECK_MAX_TOLERANCE) \
	  BUDGETS_CHECK_MIN_TOLERANCE=$(BUDGETS_CHECK_MIN_TOLERANCE) BUDGETS_CHECK_JOBS=$(BUDGETS_CHECK_JOBS) \
	  BUDGETS_CHECK_BREAK=$(BUDGETS_CHECK_BREAK) $(FLOW_ROOT)/scripts/budgets/check.sh
