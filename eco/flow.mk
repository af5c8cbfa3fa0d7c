# functional ECOs of the walker
# Each revision starts from the routed walker of the revision before it and
# from its own patched source tree under $(BUILD)/revisions, which
# eco/revision.mk makes. The top keeps its layout and takes the revised
# walker's views and GDS.
ECO_REVISIONS := eco1 eco2
ECO_START_eco1 := $(BUILD)/svx_walker
ECO_START_eco2 := $(BUILD)/eco1/svx_walker
ECO_THREADS ?= 4
ECO_SCRIPTS := $(STAGE_SCRIPTS) $(LIB)/functional_eco.tcl $(LIB)/functional_eco.py $(LIB)/markers.tcl flow/svx_walker/setup.tcl

# Static pattern rules, so that the base flow's pattern rules never take a
# revision's files.
eco_files = $(foreach rev,$(ECO_REVISIONS),$(BUILD)/$(rev)/$(1))
revision_tree = $(BUILD)/revisions/$(1)
# REVISION_TARGET_<rev> names the rule of eco/revision.mk that makes a tree,
# where that is not the tree's folder itself.
revision_target = $(or $(REVISION_TARGET_$(1)),$(call revision_tree,$(1)))
eco_sdc = $(call revision_tree,$(1))/constraints/svx_walker_func.sdc
eco_env = DESIGN=svx_walker BUILD_DIR=$(BUILD)/eco$*/svx_walker FUNC_SDC=$(call eco_sdc,eco$*) \
  START_DB=$(ECO_START_eco$*)/6_final.odb ECO_THREADS=$(ECO_THREADS) ECO_PREFIX=eco$*

# Revisions in the order that make signoff runs them, each walker ahead of
# its top, whose levels check reads the walker's verdict, and the project's
# own scripts on them. The coalescing loop's 100 ps is held in ECO 1.
ECO_SIGNOFF := $(foreach rev,$(ECO_REVISIONS),svx_walker_$(rev) svx_slice_$(rev))
ECO_SIGNOFF_SCRIPTS := $(foreach rev,$(ECO_REVISIONS),check-frozen-$(rev) eco-scan-shift-$(rev)) coalescing-slack-eco1

.PHONY: eco $(ECO_REVISIONS) eco-signoff check-frozen-fails coalescing-slack-fails

eco: $(ECO_REVISIONS)

$(ECO_REVISIONS): eco%: $(BUILD)/eco%/svx_walker/6_final.gds $(BUILD)/eco%/svx_walker/timing_slow.lib \
  $(BUILD)/eco%/svx_slice/6_final.gds $(BUILD)/eco%/svx_slice/design.json

# synthesis of the patched RTL
# The hierarchy is read in the revision's tree and the file list is made
# absolute, so that synthesis itself runs from the project's root.
$(call eco_files,svx_walker/synth.stamp): $(BUILD)/eco%/svx_walker/synth.stamp: FORCE | $$(call revision_target,eco$$*)
	@mkdir -p $(@D)/reports
	@cd $(call revision_tree,eco$*) && DESIGN=svx_walker BUILD_DIR=$(abspath $(@D)) $(YOSYS) -q -c $(CURDIR)/$(LIB)/hierarchy.tcl
	@sed -i 's|^|$(abspath $(call revision_tree,eco$*))/|' $(@D)/files.txt
	@$(call update_stamp,$$(cat $(@D)/files.txt) $(SYNTH_SCRIPTS) flow/svx_walker/setup.tcl signoff/svx_walker.limits.toml)

$(call eco_files,svx_walker/synth.v): $(BUILD)/eco%/svx_walker/synth.v: $(BUILD)/eco%/svx_walker/synth.stamp
	rm -f $(@D)/reports/synth.time
	DESIGN=svx_walker BUILD_DIR=$(@D) $(TIME) $(@D)/reports/synth.time $(YOSYS) -c $(LIB)/synth.tcl -l $(@D)/synth.log > /dev/null
	@cat $(@D)/reports/synth_cells.txt

# patch and placement of the new cells
$(call eco_files,svx_walker/place.stamp): $(BUILD)/eco%/svx_walker/place.stamp: $(BUILD)/eco%/svx_walker/synth.v $$(ECO_START_eco$$*)/6_final.odb FORCE
	@$(call update_stamp,$< $(ECO_START_eco$*)/6_final.odb $(ECO_START_eco$*)/reports/scan_chains.txt $(ECO_SCRIPTS) $(call eco_sdc,eco$*))

$(call eco_files,svx_walker/eco_placed.def): $(BUILD)/eco%/svx_walker/eco_placed.def: $(BUILD)/eco%/svx_walker/place.stamp
	rm -f $(@D)/reports/eco_place.time
	$(eco_env) ECO_STEP=dump $(TIME) $(@D)/reports/eco_place.time $(OPENROAD) -log $(@D)/eco_dump.log $(LIB)/functional_eco.tcl
	$(TIME) $(@D)/reports/eco_place.time $(PYTHON) $(LIB)/functional_eco.py patch --netlist $(@D)/synth.v --dump $(@D)/eco_start.txt --views $(@D)/eco_views.txt \
	  --prefix eco$* --chains $(ECO_START_eco$*)/reports/scan_chains.txt --out $(@D)
	cp $(@D)/scan_chains.txt $(@D)/reports/scan_chains.txt
	$(eco_env) ECO_STEP=place $(TIME) $(@D)/reports/eco_place.time $(OPENROAD) -log $(@D)/eco_place.log $(LIB)/functional_eco.tcl

# routing of the changed nets
# ECO_ROUTE = database routes them in the database among every other wire,
# as the routed repair does. ECO_ROUTE = held routes them in passes of
# their own with every other wire held, as below.
ECO_ROUTE ?= database
# The first pass of the held routing routes its nets in ECO_PARTS strips, one router session
# each, because the router's memory follows the nets that it routes.
# ECO_PASSES bounds the passes.
ECO_PARTS ?= 2
ECO_PARTS_LIST = $(shell seq $(ECO_PARTS))
ECO_PASSES ?= 6
ECO_PASS_LIST = $(shell seq $(ECO_PASSES))
# The first pass routes the changed nets with every other wire held. The
# router's own checker then reads the joined database around the new wires,
# and the nets that its markers name are routed again in the next pass with
# the rest held as it stands. Each pass is scored by its markers, those other
# than corner spacing weighing a thousand each. The passes end when a pass
# scores no better than the one before, whose wiring is then kept, or after
# ECO_PASSES. Markers that stay are for the sign-off to judge.
$(call eco_files,svx_walker/route.stamp): $(BUILD)/eco%/svx_walker/route.stamp: $(BUILD)/eco%/svx_walker/eco_placed.def FORCE
	@echo $(ECO_ROUTE) | cmp -s - $(@D)/eco_route.txt || echo $(ECO_ROUTE) > $(@D)/eco_route.txt
	@$(call update_stamp,$< $(@D)/eco_route.txt $(ECO_SCRIPTS))

$(call eco_files,svx_walker/5_eco.odb): $(BUILD)/eco%/svx_walker/5_eco.odb: $(BUILD)/eco%/svx_walker/route.stamp
	rm -f $(@D)/reports/5_eco.time $(@D)/eco_release.txt $(@D)/eco_release.new
ifeq ($(ECO_ROUTE),database)
	$(eco_env) ECO_STEP=route_database $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/eco_route.log $(LIB)/functional_eco.tcl
else
	cp $(@D)/eco_placed.def $(@D)/eco_joined.def
	best=; \
	for pass in $(ECO_PASS_LIST); do \
	  if [ $$pass = 1 ]; then parts="$(ECO_PARTS_LIST)"; else parts=1; fi; \
	  : > $(@D)/eco_boxes.pass; \
	  for part in $$parts; do \
	    if [ $$pass = 1 ]; then release="--cells $(@D)/eco_cells.txt --part $$part/$(ECO_PARTS)"; else release="--release $(@D)/eco_release.new"; fi; \
	    $(TIME) $(@D)/reports/5_eco.time $(PYTHON) $(LIB)/functional_eco.py hold --placed $(@D)/eco_joined.def --views $(@D)/eco_views.txt \
	      $$release --out $(@D)/eco_held.def || exit 1; \
	    $(eco_env) ECO_STEP=route ECO_PASS=$$pass.$$part $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/eco_route_$$pass.$$part.log $(LIB)/functional_eco.tcl || exit 1; \
	    $(TIME) $(@D)/reports/5_eco.time $(PYTHON) $(LIB)/functional_eco.py join --placed $(@D)/eco_joined.def --routed $(@D)/eco_routed.def \
	      --out $(@D)/eco_joined.tmp.def --boxes $(@D)/eco_boxes.txt || exit 1; \
	    mv $(@D)/eco_joined.tmp.def $(@D)/eco_joined.def; \
	    cat $(@D)/eco_boxes.txt >> $(@D)/eco_boxes.pass; \
	  done; \
	  mv $(@D)/eco_boxes.pass $(@D)/eco_boxes.txt; \
	  $(eco_env) ECO_STEP=check ECO_PASS=$$pass $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/eco_check_$$pass.log $(LIB)/functional_eco.tcl || exit 1; \
	  markers=$$(cat $(@D)/eco_markers.txt); \
	  if [ -n "$$best" ] && [ $$markers -ge $$best ]; then \
	    echo "pass $$pass scored $$markers, pass $$((pass - 1)) $$best: its wiring is kept"; \
	    cp $(@D)/eco_joined.best.def $(@D)/eco_joined.def; break; \
	  fi; \
	  best=$$markers; cp $(@D)/eco_joined.def $(@D)/eco_joined.best.def; \
	  [ -s $(@D)/eco_release.new ] || break; \
	  cat $(@D)/eco_release.new >> $(@D)/eco_release.txt; echo >> $(@D)/eco_release.txt; \
	done
	$(eco_env) ECO_STEP=save $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/eco_save.log $(LIB)/functional_eco.tcl
endif
	$(eco_env) ECO_STEP=vt $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/eco_vt.log $(LIB)/functional_eco.tcl
	$(eco_env) ECO_STEP=swap $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/eco_swap.log $(LIB)/functional_eco.tcl

# fill, final database, netlist and parasitics
$(call eco_files,svx_walker/finish.stamp): $(BUILD)/eco%/svx_walker/finish.stamp: $(BUILD)/eco%/svx_walker/5_eco.odb FORCE
	@$(call update_stamp,$< $(FINISH_SCRIPTS) flow/svx_walker/setup.tcl $(call eco_sdc,eco$*))

$(call eco_files,svx_walker/6_final.odb): $(BUILD)/eco%/svx_walker/6_final.odb: $(BUILD)/eco%/svx_walker/finish.stamp
	rm -f $(@D)/reports/6_final.time
	$(eco_env) ROUTED_DB=$(@D)/5_eco.odb $(TIME) $(@D)/reports/6_final.time $(OPENROAD) -log $(@D)/6_final.log $(LIB)/finish.tcl

$(call eco_files,svx_walker/6_final.gds): $(BUILD)/eco%/svx_walker/6_final.gds: $(BUILD)/eco%/svx_walker/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) --lef-files $(CELL_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=svx_walker -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(@D)/6_final.tmp.gds -rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/6_gds.log 2>&1
	mv $(@D)/6_final.tmp.gds $@

# views, one corner a session
$(call eco_files,svx_walker/abstract.stamp): $(BUILD)/eco%/svx_walker/abstract.stamp: $(BUILD)/eco%/svx_walker/6_final.odb FORCE
	@$(call update_stamp,$< $(@D)/6_final.spef $(STAGE_SCRIPTS) $(LIB)/abstract.tcl $(LIB)/clock_balance.tcl $(call eco_sdc,eco$*))

$(call eco_files,svx_walker/timing_slow.lib): $(BUILD)/eco%/svx_walker/timing_slow.lib: $(BUILD)/eco%/svx_walker/abstract.stamp
	rm -f $(@D)/reports/abstract.time
	for corner in $(CORNERS); do \
	  $(eco_env) CORNER=$$corner $(TIME) $(@D)/reports/abstract.time $(OPENROAD) -log $(@D)/abstract_$$corner.log $(LIB)/abstract.tcl || exit 1; \
	done

$(call eco_files,svx_walker/timing_fast.lib): $(BUILD)/eco%/svx_walker/timing_fast.lib: $(BUILD)/eco%/svx_walker/timing_slow.lib ;
$(call eco_files,svx_walker/timing_typical.lib): $(BUILD)/eco%/svx_walker/timing_typical.lib: $(BUILD)/eco%/svx_walker/timing_slow.lib ;
$(call eco_files,svx_walker/svx_walker.lef): $(BUILD)/eco%/svx_walker/svx_walker.lef: $(BUILD)/eco%/svx_walker/timing_slow.lib ;

# the revision's design description, for sign-off
$(call eco_files,svx_walker/design.json): $(BUILD)/eco%/svx_walker/design.json: $(BUILD)/eco%/svx_walker/synth.stamp
	$(PYTHON) $(LIB)/functional_eco.py design --source $(call revision_tree,eco$*)/designs/svx_walker.json \
	  --tree $(call revision_tree,eco$*) --out $@

$(call eco_files,svx_slice/design.json): $(BUILD)/eco%/svx_slice/design.json: $(BUILD)/eco%/svx_walker/design.json
	@mkdir -p $(@D)
	$(PYTHON) $(LIB)/functional_eco.py design --source $(firstword $(wildcard $(call revision_tree,eco$*)/design.json) design.json) \
	  --tree $(call revision_tree,eco$*) --macro svx_walker=$< --out $@

# The top's own layout, streamed with the revised walker. KLayout reads the
# technology file's LEF paths from the DEF's folder, so the DEF is copied.
$(call eco_files,svx_slice/6_final.gds): $(BUILD)/eco%/svx_slice/6_final.gds: $(BUILD)/svx_slice/6_final.odb $(BUILD)/svx_bank/6_final.gds \
  $(BUILD)/eco%/svx_walker/6_final.gds $(BUILD)/eco%/svx_walker/svx_walker.lef
	@mkdir -p $(@D)
	cp $(BUILD)/svx_slice/6_final.def $(@D)/6_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(CELL_LEFS) $(BUILD)/svx_bank/svx_bank.lef $(BUILD)/eco$*/svx_walker/svx_walker.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=svx_slice -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(BUILD)/svx_bank/6_final.gds $(BUILD)/eco$*/svx_walker/6_final.gds" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(@D)/6_final.tmp.gds -rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/6_gds.log 2>&1
	mv $(@D)/6_final.tmp.gds $@

# sign-off of the revisions, with the frozen figures held to 1% of the
# walker's cells
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)

eco-signoff: $(ECO_REVISIONS)
	@failed=0; \
	for config in $(ECO_SIGNOFF); do \
	  signoff run signoff/$$config.toml -D build=$(BUILD) -j $(ECO_THREADS) --out $(ECO_SIGNOFF_OUT)/$$config > $(ECO_SIGNOFF_OUT).$$config.log 2>&1 || failed=$$((failed + 1)); \
	  echo "$$config: $$(tail -n 1 $(ECO_SIGNOFF_OUT).$$config.log)"; \
	done; \
	for target in $(ECO_SIGNOFF_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$target; then echo "$$target: pass"; \
	  else echo "$$target: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "make eco-signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

check-frozen-%:
	$(PYTHON) scripts/check_frozen.py $(ECO_SIGNOFF_OUT)/svx_walker_$*/report.json

# scan shift through the revision's chains
eco-scan-shift-%:
	$(MAKE) --no-print-directory scan-shift-svx_walker SCAN_BUILD=$(BUILD)/$*

# A report whose cells moved reach 2% of the walker must fail.
check-frozen-fails:
	if $(PYTHON) scripts/check_frozen.py tests/cases/frozen/moved_two_percent.json > $(BUILD)/check_frozen_fails.log 2>&1; then \
	  echo "check_frozen passed 2% of the cells moved"; exit 1; fi
	grep '^FAIL  added or moved' $(BUILD)/check_frozen_fails.log

# worst setup slack of the coalescing loop at SS, on the base walker or a
# revision (coalescing-slack-base, coalescing-slack-eco1)
coalescing_dir = $(if $(filter base,$(1)),$(BUILD)/svx_walker,$(BUILD)/$(1)/svx_walker)
coalescing_sdc = $(if $(filter base,$(1)),$(call func_sdc,svx_walker),$(call eco_sdc,$(1)))

coalescing-slack-%:
	DESIGN=svx_walker BUILD_DIR=$(call coalescing_dir,$*) FUNC_SDC=$(call coalescing_sdc,$*) \
	  $(OPENROAD) -log $(call coalescing_dir,$*)/coalescing_slack.log scripts/coalescing_slack.tcl

# The base walker with the func period cut by 100 ps must fail. Its
# database and parasitics are linked into a folder of the case's own.
coalescing-slack-fails:
	@mkdir -p $(BUILD)/coalescing_bad/svx_walker
	ln -sf $(abspath $(BUILD)/svx_walker/6_final.odb $(BUILD)/svx_walker/6_final.spef) $(BUILD)/coalescing_bad/svx_walker/
	cp $(call func_sdc,svx_walker) $(addprefix $(CONSTRAINTS)/,$(CONSTRAINT_TCL_svx_walker)) $(BUILD)/coalescing_bad/
	sed -i -f tests/cases/coalescing/short_period.sed $(BUILD)/coalescing_bad/svx_partition.tcl
	if DESIGN=svx_walker BUILD_DIR=$(BUILD)/coalescing_bad/svx_walker FUNC_SDC=$(BUILD)/coalescing_bad/$(notdir $(call func_sdc,svx_walker)) \
	  $(OPENROAD) scripts/coalescing_slack.tcl > $(BUILD)/coalescing_bad/run.log 2>&1; then \
	  echo "coalescing slack passed a period cut by 100 ps"; exit 1; fi
	grep 'coalescing loop slack .* is under 100 ps' $(BUILD)/coalescing_bad/run.log
