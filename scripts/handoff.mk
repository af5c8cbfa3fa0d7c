# views for chip integration
# Every revision gets a folder of each level in $(HANDOFF)/REV/LEVEL. The
# levels must be built first (make final abstracts, and make eco for the
# revisions), since a missing input stops the hand-off instead of starting
# the flow.
HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS ?= base $(foreach revision,eco1 eco2,$(if $(wildcard $(BUILD)/$(revision)/svx_walker/6_final.odb),$(revision)))
HANDOFF_SCRIPTS := scripts/handoff.mk scripts/handoff_views.tcl scripts/handoff_manifest.py $(LIB)/platform.tcl

# The revisions change the walker alone. The bank and the top's layout are
# the base's, and the top of a revision takes its walker's views and its own
# GDS, streamed with that walker. The walker and the top of a revision read
# the constraints of the revision's source tree, as their sign-off does.
handoff_revised = $(and $(filter-out base,$(1)),$(filter-out svx_bank,$(2)))
handoff_source = $(if $(and $(filter-out base,$(1)),$(filter svx_walker,$(2))),$(BUILD)/$(1)/svx_walker,$(BUILD)/$(2))
handoff_gds = $(if $(call handoff_revised,$(1),$(2)),$(BUILD)/$(1)/$(2),$(call handoff_source,$(1),$(2)))/6_final.gds
handoff_partitions = $(foreach level,$(PARTITIONS),$(level) $(call handoff_source,$(1),$(level)))
handoff_sdc = $(if $(call handoff_revised,$(1),$(2)),$(BUILD)/revisions/$(1)/constraints/$(2)_$(3).sdc,$(if $(filter func,$(3)),$(call func_sdc,$(2)),$(CONSTRAINTS)/$(2)_$(3).sdc))
handoff_constraint_files = $(if $(call handoff_revised,$(1),$(2)), \
  $(addprefix $(BUILD)/revisions/$(1)/constraints/,$(2)_func.sdc $(2)_shift.sdc $(CONSTRAINT_TCL_$(2))), \
  $(call CONSTRAINT_FILES,$(2)) $(CONSTRAINTS)/$(2)_shift.sdc)

# The kit's extraction rules hold one RC corner, so each level has one SPEF
# for the three timing corners.
handoff_views = $(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v $(1)_rc_nominal.spef $(1)_func.sdc $(1)_shift.sdc

handoff_inputs = $(addprefix $(call handoff_source,$(1),$(2))/,6_final.odb 6_final.v 6_final.spef) $(call handoff_gds,$(1),$(2)) \
  $(if $(filter $(2),$(PARTITIONS)), \
    $(addprefix $(call handoff_source,$(1),$(2))/,$(2).lef timing_slow.lib timing_fast.lib timing_typical.lib), \
    $(foreach level,$(PARTITIONS),$(foreach corner,slow fast typical,$(call handoff_source,$(1),$(level))/timing_$(corner).lib))) \
  $(call handoff_constraint_files,$(1),$(2)) flow/$(2)/setup.tcl $(HANDOFF_SCRIPTS)

handoff_env = LEVEL=$(2) LEVEL_DIR=$(call handoff_source,$(1),$(2)) PARTITION_DIRS="$(if $(filter svx_slice,$(2)),$(call handoff_partitions,$(1)))"

# constraints of both modes, written from a session of the level (revision,
# level, folder, logs)
define handoff_constraints
$(foreach mode,func shift, \
  $(call handoff_env,$(1),$(2)) OUT_DIR=$(3) TASK=sdc MODE=$(mode) SDC=$(call handoff_sdc,$(1),$(2),$(mode)) \
    $(OPENROAD) -log $(4)/sdc_$(mode).log scripts/handoff_views.tcl > /dev/null || { tail -n 5 $(4)/sdc_$(mode).log; exit 1; };)
endef

.PHONY: handoff handoff-pins handoff-fails
handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(HANDOFF)/$(revision)/$(level)/manifest.txt))
	@for manifest in $^; do echo "$$manifest: $$(wc -l < $$manifest) views"; done

# The inputs are checked and hashed every time, and a folder is made again
# only when their hash changes.
$(HANDOFF)/stamps/%.stamp: FORCE
	@mkdir -p $(@D)
	@faults=0; \
	for file in $(call handoff_inputs,$(patsubst %/,%,$(dir $*)),$(notdir $*)); do \
	  if [ ! -s $$file ]; then echo "missing or empty: $$file"; faults=$$((faults + 1)); fi; \
	done; \
	if [ $$faults -gt 0 ]; then echo "$*: $$faults inputs missing; build the levels and revisions first"; exit 1; fi
	@$(call update_stamp,$(call handoff_inputs,$(patsubst %/,%,$(dir $*)),$(notdir $*)))

# A folder is made beside its place and moved there whole, so that a stopped
# run never leaves a folder with part of its views.

# partitions, their flow's own abstracts and models (stem REV/LEVEL)
$(HANDOFF)/%/manifest.txt: $(HANDOFF)/stamps/%.stamp
	rm -rf $(@D).new $(HANDOFF)/logs/$*
	mkdir -p $(@D).new $(HANDOFF)/logs/$*
	cp $(call handoff_gds,$(*D),$(*F)) $(@D).new/$(*F).gds
	cp $(call handoff_source,$(*D),$(*F))/$(*F).lef $(@D).new/$(*F).lef
	cp $(call handoff_source,$(*D),$(*F))/timing_slow.lib $(@D).new/$(*F)_ss.lib
	cp $(call handoff_source,$(*D),$(*F))/timing_typical.lib $(@D).new/$(*F)_tt.lib
	cp $(call handoff_source,$(*D),$(*F))/timing_fast.lib $(@D).new/$(*F)_ff.lib
	cp $(call handoff_source,$(*D),$(*F))/6_final.v $(@D).new/$(*F).v
	cp $(call handoff_source,$(*D),$(*F))/6_final.spef $(@D).new/$(*F)_rc_nominal.spef
	$(call handoff_constraints,$(*D),$(*F),$(@D).new,$(HANDOFF)/logs/$*)
	$(PYTHON) scripts/handoff_manifest.py $(@D).new $(call handoff_views,$(*F))
	rm -rf $(@D)
	mv $(@D).new $(@D)

# top, with its own abstract and models on the revision's partitions (stem REV)
$(HANDOFF)/%/svx_slice/manifest.txt: $(HANDOFF)/stamps/%/svx_slice.stamp
	rm -rf $(@D).new $(HANDOFF)/logs/$*/svx_slice
	mkdir -p $(@D).new $(HANDOFF)/logs/$*/svx_slice
	cp $(call handoff_gds,$*,svx_slice) $(@D).new/svx_slice.gds
	for corner in slow fast typical; do \
	  $(call handoff_env,$*,svx_slice) OUT_DIR=$(@D).new TASK=model CORNER=$$corner FUNC_SDC=$(call handoff_sdc,$*,svx_slice,func) \
	    $(OPENROAD) -log $(HANDOFF)/logs/$*/svx_slice/model_$$corner.log scripts/handoff_views.tcl > /dev/null \
	    || { tail -n 5 $(HANDOFF)/logs/$*/svx_slice/model_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/svx_slice/6_final.v $(@D).new/svx_slice.v
	cp $(BUILD)/svx_slice/6_final.spef $(@D).new/svx_slice_rc_nominal.spef
	$(call handoff_constraints,$*,svx_slice,$(@D).new,$(HANDOFF)/logs/$*/svx_slice)
	$(PYTHON) scripts/handoff_manifest.py $(@D).new $(call handoff_views,svx_slice)
	rm -rf $(@D)
	mv $(@D).new $(@D)

# pins by edge and layer, from the abstracts of the base
handoff-pins: $(foreach level,$(LEVELS),$(HANDOFF)/base/$(level)/manifest.txt)
	@for level in $(LEVELS); do $(PYTHON) scripts/handoff_pins.py $(HANDOFF)/base/$$level/$$level.lef; echo; done

# The manifest is shown to pass a folder of small stand-in views and to fail
# on one with an empty view and on one with a view missing, and the hand-off
# is shown to fail on a build folder without levels.
handoff-fails:
	rm -rf $(HANDOFF)/bad
	mkdir -p $(HANDOFF)/bad/good $(HANDOFF)/bad/empty $(HANDOFF)/bad/missing $(HANDOFF)/bad/build
	for folder in good empty missing; do \
	  printf '\0\6\0\2\0\3' > $(HANDOFF)/bad/$$folder/svx_bank.gds; \
	  echo 'VERSION 5.8 ;' > $(HANDOFF)/bad/$$folder/svx_bank.lef; \
	  for corner in ss tt ff; do echo 'library (svx_bank) {' > $(HANDOFF)/bad/$$folder/svx_bank_$$corner.lib; done; \
	  echo 'module svx_bank ();' > $(HANDOFF)/bad/$$folder/svx_bank.v; \
	  echo '*SPEF "IEEE 1481-1998"' > $(HANDOFF)/bad/$$folder/svx_bank_rc_nominal.spef; \
	  for mode in func shift; do echo 'create_clock -name core_clk' > $(HANDOFF)/bad/$$folder/svx_bank_$$mode.sdc; done; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/bad/good $(call handoff_views,svx_bank)
	: > $(HANDOFF)/bad/empty/svx_bank_tt.lib
	rm $(HANDOFF)/bad/missing/svx_bank_shift.sdc
	if $(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/bad/empty $(call handoff_views,svx_bank) 2> $(HANDOFF)/bad/empty.log; \
	  then echo "manifest passed an empty view"; exit 1; fi
	grep -x '$(HANDOFF)/bad/empty/svx_bank_tt.lib: empty' $(HANDOFF)/bad/empty.log
	if $(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/bad/missing $(call handoff_views,svx_bank) 2> $(HANDOFF)/bad/missing.log; \
	  then echo "manifest passed a missing view"; exit 1; fi
	grep -x '$(HANDOFF)/bad/missing/svx_bank_shift.sdc: missing' $(HANDOFF)/bad/missing.log
	if $(MAKE) --no-print-directory handoff BUILD=$(HANDOFF)/bad/build > $(HANDOFF)/bad/build.log 2>&1; \
	  then echo "handoff passed a build folder without levels"; exit 1; fi
	grep 'inputs missing; build the levels and revisions first' $(HANDOFF)/bad/build.log
