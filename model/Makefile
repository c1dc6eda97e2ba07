# -----------------------------------------------------------------------------
# Makefile : Murphi protocol model checks
# -----------------------------------------------------------------------------

BUILD  ?= $(abspath $(CURDIR)/../build/model)
RUMUR  := rumur
CC     := cc
CFLAGS := -std=c11 -O2 -mcx16
LIMIT  := 300

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run is a model, constant overrides and the result expected. A pass
# run must finish with no error, and a counterexample run must stop on the
# property named.

RING := STOPS=2 LINES=1 TOKENS=1 VALUES=1 ACCUMULATES=0

message_memory.model              := message
message_memory.sizes              :=
message_memory.expect             := pass

message_ring.model                := message
message_ring.sizes                := $(RING)
message_ring.expect               := pass

pipeline.model                    := pipeline
pipeline.sizes                    :=
pipeline.expect                   := pass

fill_before_eviction.model        := message
fill_before_eviction.sizes        := VARIANT=1
fill_before_eviction.expect       := fill issued before the eviction of its line reached the PHY

token_reuse.model                 := message
token_reuse.sizes                 := VARIANT=2
token_reuse.expect                := fill for a line that is not fill-pending

response_one_credit.model         := message
response_one_credit.sizes         := $(RING) VARIANT=3
response_one_credit.expect        := deadlock

clear_forwards_value.model        := pipeline
clear_forwards_value.sizes        := VARIANT=1
clear_forwards_value.expect       := victim data is not the line's value

victim_not_forwarded.model        := pipeline
victim_not_forwarded.sizes        := VARIANT=2
victim_not_forwarded.expect       := victim data is not the line's value

east_merge.model                  := ring
east_merge.sizes                  :=
east_merge.expect                 := pass

east_merge_deep.model             := ring
east_merge_deep.sizes             := STOPS=2 DEPTH=3 QUEUE=2
east_merge_deep.expect            := pass

east_merge_gaps.model             := ring
east_merge_gaps.sizes             := STOPS=2 DEPTH=3 QUEUE=2 IDS=1
east_merge_gaps.expect            := pass

east_merge_slow_requester.model   := ring
east_merge_slow_requester.sizes   := STOPS=2 DEPTH=4 QUEUE=2 SLOW=1
east_merge_slow_requester.expect  := pass

east_merge_transit.model          := ring
east_merge_transit.sizes          := STOPS=2 DEPTH=2 REQUESTS=1
east_merge_transit.expect         := pass

east_merge_one_node.model         := ring
east_merge_one_node.sizes         := STOPS=1 DEPTH=2 QUEUE=2
east_merge_one_node.expect        := pass

stop_any_pace.model               := stop
stop_any_pace.sizes               := FIRST=1
stop_any_pace.expect              := pass

stop_dateline.model               := stop
stop_dateline.sizes               := DATELINE=1 BANKS=4 FIRST=1
stop_dateline.expect              := pass

response_no_dateline.model        := ring
response_no_dateline.sizes        := VARIANT=1
response_no_dateline.expect       := deadlock

forward_ignores_preference.model  := stop
forward_ignores_preference.sizes  := VARIANT=2
forward_ignores_preference.expect := local response waits without bound

local_ignores_preference.model    := stop
local_ignores_preference.sizes    := VARIANT=3
local_ignores_preference.expect   := forwarded response waits without bound

one_preference_flag.model         := stop
one_preference_flag.sizes         := VARIANT=5
one_preference_flag.expect        := forwarded response waits without bound

local_head_displaced.model        := stop
local_head_displaced.sizes        := VARIANT=6 FIRST=1
local_head_displaced.expect       := local response waits without bound

pace_beyond_long_hold.model       := stop
pace_beyond_long_hold.sizes       := VARIANT=1 BANKS=1 DEPTH=6 PACE=256
pace_beyond_long_hold.expect      := local response waits without bound

transit_behind_forwards.model     := stop
transit_behind_forwards.sizes     := VARIANT=4
transit_behind_forwards.expect    := transit request waits without bound

CHECKS          := message_memory message_ring pipeline east_merge \
                   east_merge_deep east_merge_gaps east_merge_slow_requester \
                   east_merge_transit east_merge_one_node stop_any_pace \
                   stop_dateline
COUNTEREXAMPLES := fill_before_eviction token_reuse response_one_credit \
                   clear_forwards_value victim_not_forwarded \
                   response_no_dateline forward_ignores_preference \
                   local_ignores_preference one_preference_flag \
                   local_head_displaced pace_beyond_long_hold \
                   transit_behind_forwards

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: model check counterexamples clean $(CHECKS) $(COUNTEREXAMPLES)

model: check counterexamples

check: $(CHECKS)

counterexamples: $(COUNTEREXAMPLES)

$(CHECKS) $(COUNTEREXAMPLES):
	@command -v $(RUMUR) >/dev/null || { echo "$@: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	cp $($@.model).m $(BUILD)/$@.m
	@for pair in $($@.sizes); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -i "s/^  $$name *: [0-9]*;/  $$name : $$value;/" $(BUILD)/$@.m; \
	  grep -q "^  $$name : $$value;" $(BUILD)/$@.m || { echo "$@: no constant $$name"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads 1 --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@status=0; timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$@.log | sed "s/^[[:space:]]*/$@: /"; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, did not finish in $(LIMIT) s"; exit 1; fi; \
	if [ "$($@.expect)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log; then echo "$@: PASS"; \
	  else grep -A2 "error trace for the error" $(BUILD)/$@.log; echo "$@: FAIL, see $(BUILD)/$@.log"; exit 1; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q "$($@.expect)" $(BUILD)/$@.log; then echo "$@: PASS, counterexample found ($($@.expect))"; \
	  else echo "$@: FAIL, no counterexample for $($@.expect)"; exit 1; fi; \
	fi

clean:
	rm -rf $(BUILD)
