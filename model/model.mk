MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# constants set for each run, over the values written in the model
model_set.base :=
model_set.eco1 := VARIANT=1
model_set.eco2 := VARIANT=2
model_set.fault1 := FAULT=1
model_set.fault2 := FAULT=2
model_set.fault3 := FAULT=3
model_set.eco1-ungated := VARIANT=1 ECO1_INSTALL_GATE=false
model_set.eco2-ungated := VARIANT=2 ECO1_INSTALL_GATE=false
model_set.replay-drops-entry := REPLAY_KEEPS_ENTRY=false

model_runs := \
  walker_messages.base walker_messages.eco1 walker_messages.eco2 \
  walker_pipeline.base walker_pipeline.eco1 walker_pipeline.eco2

# each of these must be reported as an error
model_fault_runs := \
  walker_messages.fault1 walker_messages.fault2 \
  walker_messages.eco1-ungated walker_messages.eco2-ungated \
  walker_pipeline.fault1 walker_pipeline.fault2 walker_pipeline.fault3 \
  walker_pipeline.eco1-ungated walker_pipeline.replay-drops-entry

# the verifier exits 0 with "No error found" on a pass and 1 with
# "error(s) found" on a property failure; anything else, a time-out
# included, fails the run
define model_one
	@set -e; \
	run=$(MODEL_BUILD)/$(1); \
	cp model/$(basename $(1)).m $$run.m; \
	for setting in $(model_set$(suffix $(1))); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name: " $$run.m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $${setting#*=};/" $$run.m; \
	done; \
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $$run.c $$run.m; \
	cc -O2 -mcx16 -o $$run.verifier $$run.c -lpthread; \
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $$run.verifier > $$run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$run.log || true); \
	if [ $(2) = pass ] && [ $$status = 0 ] && grep -q 'No error found' $$run.log; then \
	  echo "$(1): pass, $$states, $$seconds s"; \
	elif [ $(2) = caught ] && [ $$status = 1 ] && grep -q 'error(s) found' $$run.log; then \
	  echo "$(1): caught, $$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property' $$run.log | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "$(1): FAILED, exit status $$status, see $$run.log"; \
	  exit 1; \
	fi

endef

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "cc not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model: model-tools
	$(foreach run,$(model_runs),$(call model_one,$(run),pass))

model-faults: model-tools
	$(foreach run,$(model_fault_runs),$(call model_one,$(run),caught))
