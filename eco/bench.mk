# benches of the revisions
# Every bench run goes in the revision's own tree, which eco/revision.mk
# makes. A revision's directed runs also go in a tree that has every patch of
# the revision but its RTL patch, so its RTL is the revision before, and there
# each of them must fail.
# This file is read ahead of eco/revision.mk, so the names that targets use
# are set here.
BENCH_REVISIONS := eco1 eco2
BENCH_TREES := $(BUILD)/revisions
ECO_TB_RUNS.eco1 := update_hit
ECO_TB_RUNS.eco2 := meta_error
# the runs that also take the directed steps, since the sign-off's bench
# holds twelve runs
ECO_HOST_RUNS.eco1 := invalidate
ECO_HOST_RUNS.eco2 := errors
eco_tb_runs = $(foreach rev,$(revision_chain.$(1)),$(ECO_TB_RUNS.$(rev)))
before_patches = $(filter-out eco/$(1)/rtl.patch,$(call revision_patches,$(1)))
BEFORE_TREES := $(addsuffix -before,$(BENCH_REVISIONS))

.PHONY: $(addprefix sim-,$(BENCH_REVISIONS)) $(addsuffix -before,$(addprefix sim-,$(BENCH_REVISIONS))) \
  $(addprefix signoff-bench-,$(BENCH_REVISIONS))

$(addprefix sim-,$(BENCH_REVISIONS)): sim-%: $(BENCH_TREES)/%/patches.txt
	@failed=0; \
	$(MAKE) --no-print-directory -C $(BENCH_TREES)/$* -f tb/tb.mk sim TB_BUILD=build/tb \
	  TEST="$(TB_RUNS) $(call eco_tb_runs,$*)" || failed=1; \
	$(MAKE) --no-print-directory -C $(BENCH_TREES)/$* -f tb/bank.mk sim-bank BANK_TB_BUILD=build/tb_bank || failed=1; \
	exit $$failed

# the tree for the directed runs on the RTL before the revision
$(addprefix $(BENCH_TREES)/,$(addsuffix .stamp,$(BEFORE_TREES))): $(BENCH_TREES)/%-before.stamp: FORCE
	@mkdir -p $(@D)
	@$(call update_stamp,$$(find $(REVISION_SOURCES) -type f | sort) $(call before_patches,$*))

$(addprefix $(BENCH_TREES)/,$(addsuffix /patches.txt,$(BEFORE_TREES))): $(BENCH_TREES)/%-before/patches.txt: $(BENCH_TREES)/%-before.stamp
	rm -rf $(BENCH_TREES)/$*-before.new
	mkdir -p $(BENCH_TREES)/$*-before.new
	cp -r $(REVISION_SOURCES) $(BENCH_TREES)/$*-before.new/
	: > $(BENCH_TREES)/$*-before.new/patches.txt
	for patch in $(call before_patches,$*); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -r - -d $(BENCH_TREES)/$*-before.new -i $(CURDIR)/$$patch || exit 1; \
	  echo "$$patch" >> $(BENCH_TREES)/$*-before.new/patches.txt; \
	done
	rm -rf $(BENCH_TREES)/$*-before
	mv $(BENCH_TREES)/$*-before.new $(BENCH_TREES)/$*-before

# Passes only when every directed run of the revision, and every run that
# takes its steps, fails there with a BENCH FAIL line of its own.
$(addsuffix -before,$(addprefix sim-,$(BENCH_REVISIONS))): sim-%-before: $(BENCH_TREES)/%-before/patches.txt
	@failed=0; \
	for test in $(ECO_TB_RUNS.$*) $(ECO_HOST_RUNS.$*); do \
	  if $(MAKE) --no-print-directory -C $(BENCH_TREES)/$*-before -f tb/tb.mk sim TB_BUILD=build/tb TEST=$$test; then \
	    echo "$$test passed on the RTL before $*"; failed=1; \
	  elif ! grep -q 'BENCH FAIL' $(BENCH_TREES)/$*-before/build/tb/$$test.log; then \
	    echo "$$test did not run on the RTL before $*"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The sign-off's bench, coverage and mutants on the revision's RTL. The run
# starts in the revision's tree, which then also holds the sign-off's
# configurations, so that every path in them names the revision's files.
ECO_BENCH_CHECKS := bench,coverage,mutants
ECO_BENCH_LEVELS := svx_walker
ECO_BENCH_OUT = $(abspath $(BUILD))/signoff-bench
ECO_BENCH_THREADS ?= 4

$(addprefix signoff-bench-,$(BENCH_REVISIONS)): signoff-bench-%: $(BENCH_TREES)/%/patches.txt
	rm -rf $(BENCH_TREES)/$*/signoff
	cp -r signoff $(BENCH_TREES)/$*/
	@mkdir -p $(ECO_BENCH_OUT)
	@failed=0; \
	for level in $(ECO_BENCH_LEVELS); do \
	  (cd $(BENCH_TREES)/$* && signoff run signoff/$$level.toml --only $(ECO_BENCH_CHECKS) -j $(ECO_BENCH_THREADS) \
	    --out $(ECO_BENCH_OUT)/$*/$$level) > $(ECO_BENCH_OUT)/$*.$$level.log 2>&1 || failed=1; \
	  echo "$* $$level: $$(tail -n 1 $(ECO_BENCH_OUT)/$*.$$level.log)"; \
	done; \
	exit $$failed
