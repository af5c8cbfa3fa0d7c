REVISIONS := eco1 eco2
REVISION_BUILD = $(BUILD)/revisions
REVISION_SOURCES := rtl sim tb model designs constraints

# each revision is the one before it with its own folder's patches
revision_chain.eco1 := eco1
revision_chain.eco2 := eco1 eco2
revision_patches = $(foreach rev,$(revision_chain.$(1)),$(sort $(wildcard eco/$(rev)/*.patch)))

# the rule that makes a tree, for the flow of the revisions
$(foreach rev,$(REVISIONS),$(eval REVISION_TARGET_$(rev) := $(REVISION_BUILD)/$(rev)/patches.txt))

.PHONY: $(addprefix revision-,$(REVISIONS)) $(addprefix model-,$(REVISIONS)) \
  $(addprefix model-faults-,$(REVISIONS)) $(addprefix sim-model-,$(REVISIONS))

# A revision's tree is made again when a frozen source or one of its
# patches changes, including a patch added to or taken from its folders.
$(REVISION_BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call update_stamp,$$(find $(REVISION_SOURCES) -type f | sort) $(call revision_patches,$*))

# Patches apply without fuzz, so that one made against other sources fails.
$(REVISION_BUILD)/%/patches.txt: $(REVISION_BUILD)/%.stamp
	rm -rf $(REVISION_BUILD)/$*.new
	mkdir -p $(REVISION_BUILD)/$*.new
	cp -r $(REVISION_SOURCES) $(REVISION_BUILD)/$*.new/
	: > $(REVISION_BUILD)/$*.new/patches.txt
	for patch in $(call revision_patches,$*); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -r - -d $(REVISION_BUILD)/$*.new -i $(CURDIR)/$$patch || exit 1; \
	  echo "$$patch" >> $(REVISION_BUILD)/$*.new/patches.txt; \
	done
	rm -rf $(REVISION_BUILD)/$*
	mv $(REVISION_BUILD)/$*.new $(REVISION_BUILD)/$*

$(addprefix revision-,$(REVISIONS)): revision-%: $(REVISION_BUILD)/%/patches.txt ;

# The models and the reference model check run in the revision's tree. Their
# build folders are named again, relative to the tree, because a folder given
# on the command line would reach the sub-make too.
$(addprefix model-,$(REVISIONS)): model-%: $(REVISION_BUILD)/%/patches.txt
	$(MAKE) --no-print-directory -C $(REVISION_BUILD)/$* -f model/model.mk model MODEL_BUILD=build/model

$(addprefix model-faults-,$(REVISIONS)): model-faults-%: $(REVISION_BUILD)/%/patches.txt
	$(MAKE) --no-print-directory -C $(REVISION_BUILD)/$* -f model/model.mk model-faults MODEL_BUILD=build/model

$(addprefix sim-model-,$(REVISIONS)): sim-model-%: $(REVISION_BUILD)/%/patches.txt
	$(MAKE) --no-print-directory -C $(REVISION_BUILD)/$* -f tb/tb.mk sim-model TB_BUILD=build/tb
