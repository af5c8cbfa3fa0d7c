include tb/tb.mk model/model.mk

.DEFAULT_GOAL := all

LEVELS := svx_bank svx_walker svx_slice
PARTITIONS := svx_bank svx_walker
BUILD := build
CONSTRAINTS := constraints

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
PYTHON := $(PYTHON_EXE)
TIME := /usr/bin/time -f '%e s %M KB' -a -o

# Abc hangs with a long TMPDIR.
export TMPDIR := /tmp

LIB := flow/lib
SYNTH_SCRIPTS := $(LIB)/hierarchy.tcl $(LIB)/synth.tcl $(LIB)/platform.tcl
STAGE_SCRIPTS := $(LIB)/common.tcl $(LIB)/platform.tcl
FLOORPLAN_SCRIPTS := $(STAGE_SCRIPTS) $(LIB)/floorplan.tcl $(LIB)/pdn.tcl $(LIB)/scan.tcl
PLACE_SCRIPTS := $(STAGE_SCRIPTS) $(LIB)/place.tcl $(LIB)/scan_stitch.tcl $(LIB)/channel_repeaters.tcl
CTS_SCRIPTS := $(STAGE_SCRIPTS) $(LIB)/cts.tcl $(LIB)/memory_clock.tcl $(LIB)/scan_stitch.tcl
ROUTE_SCRIPTS := $(STAGE_SCRIPTS) $(LIB)/route.tcl $(LIB)/markers.tcl
# The branch balancing is read only by the top, which balances its own tree
# at the tree stage and again on its global routes, so it is stamped for the
# top alone and work on it leaves the partitions' databases as they are.
LEVEL_SCRIPTS_cts_svx_slice := $(LIB)/clock_balance.tcl
LEVEL_SCRIPTS_route_svx_slice := $(LIB)/clock_balance.tcl
# The routed repairs of the walker and the top swap thresholds first, in a
# script of their own.
LEVEL_SCRIPTS_eco_svx_walker := $(LIB)/eco_threshold.tcl
LEVEL_SCRIPTS_eco_svx_slice := $(LIB)/eco_threshold.tcl
FINISH_SCRIPTS := $(STAGE_SCRIPTS) $(LIB)/finish.tcl
# FUNC_SDC_<level> can name another file for a level, for example one in
# its build folder while the committed constraints are being changed.
func_sdc = $(or $(FUNC_SDC_$(1)),$(CONSTRAINTS)/$(1)_func.sdc)
# A level's stamps hold the constraint files that its constraints source, so
# that a change to another level's file leaves its databases alone.
CONSTRAINT_TCL_svx_bank := svx_partition.tcl svx_derate.tcl
CONSTRAINT_TCL_svx_walker := svx_partition.tcl svx_derate.tcl
CONSTRAINT_TCL_svx_slice := svx_slice.tcl svx_derate.tcl
CONSTRAINT_FILES = $(call func_sdc,$(1)) $(addprefix $(CONSTRAINTS)/,$(CONSTRAINT_TCL_$(1)))

stage_env = DESIGN=$* BUILD_DIR=$(BUILD)/$* FUNC_SDC=$(call func_sdc,$*)

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of the inputs and is rewritten only when that changes.
define update_stamp
sha256sum $(1) | sha256sum > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts route final abstracts images check-floorplan check-floorplan-fails ci-flow clean-flow FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: final

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_route.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)
abstracts: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/timing_slow.lib)
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.png $(BUILD)/$(level)/final.png)
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
global-place-%: $(BUILD)/%/3_1_global.odb ;
place-%: $(BUILD)/%/3_place.odb ;
cts-%: $(BUILD)/%/4_cts.odb ;
global-route-%: $(BUILD)/%/5_1_grt.odb ;
route-%: $(BUILD)/%/5_route.odb ;
final-%: $(BUILD)/%/6_final.gds ;
abstract-%: $(BUILD)/%/timing_slow.lib ;
image-%: $(BUILD)/%/place.png ;

# synthesis
$(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(@D)/reports
	@$(stage_env) $(YOSYS) -q -c $(LIB)/hierarchy.tcl
	@$(call update_stamp,$$(cat $(@D)/files.txt) $(SYNTH_SCRIPTS) flow/$*/setup.tcl signoff/$*.limits.toml)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -f $(@D)/reports/synth.time
	$(stage_env) $(TIME) $(@D)/reports/synth.time $(YOSYS) -c $(LIB)/synth.tcl -l $(@D)/synth.log > /dev/null
	@cat $(@D)/reports/synth_cells.txt

# floorplan, taps, scan and power grid
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	@$(call update_stamp,$< $(@D)/synchronizers.txt $(FLOORPLAN_SCRIPTS) flow/$*/setup.tcl flow/$*/floorplan.tcl $(call CONSTRAINT_FILES,$*) $(PARTITION_VIEWS_$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	rm -f $(@D)/reports/2_floorplan.time
	$(stage_env) $(TIME) $(@D)/reports/2_floorplan.time $(OPENROAD) -log $(@D)/2_floorplan.log $(LIB)/floorplan.tcl

# placement
$(BUILD)/%/place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@$(call update_stamp,$< $(PLACE_SCRIPTS) flow/$*/setup.tcl $(call CONSTRAINT_FILES,$*) $(PARTITION_VIEWS_$*))

$(BUILD)/%/3_1_global.odb: $(BUILD)/%/place.stamp
	rm -f $(@D)/reports/3_1_global.time
	$(stage_env) STOP_AFTER_GLOBAL=1 $(TIME) $(@D)/reports/3_1_global.time $(OPENROAD) -log $(@D)/3_1_global.log $(LIB)/place.tcl

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	rm -f $(@D)/reports/3_place.time
	$(stage_env) $(TIME) $(@D)/reports/3_place.time $(OPENROAD) -log $(@D)/3_place.log $(LIB)/place.tcl

# clock tree
$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb FORCE
	@$(call update_stamp,$< $(CTS_SCRIPTS) $(LEVEL_SCRIPTS_cts_$*) flow/$*/setup.tcl $(call CONSTRAINT_FILES,$*) $(PARTITION_VIEWS_$*))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	rm -f $(@D)/reports/4_cts.time
	$(stage_env) $(TIME) $(@D)/reports/4_cts.time $(OPENROAD) -log $(@D)/4_cts.log $(LIB)/cts.tcl

# routing
$(BUILD)/%/route.stamp: $(BUILD)/%/4_cts.odb FORCE
	@$(call update_stamp,$< $(ROUTE_SCRIPTS) $(LEVEL_SCRIPTS_route_$*) flow/$*/setup.tcl $(call CONSTRAINT_FILES,$*) $(PARTITION_VIEWS_$*))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/route.stamp
	rm -f $(@D)/reports/5_1_grt.time
	$(stage_env) STOP_AFTER_GLOBAL=1 $(TIME) $(@D)/reports/5_1_grt.time $(OPENROAD) -log $(@D)/5_1_grt.log $(LIB)/route.tcl

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	rm -f $(@D)/reports/5_route.time
	$(stage_env) $(TIME) $(@D)/reports/5_route.time $(OPENROAD) -log $(@D)/5_route.log $(LIB)/route.tcl

# repairs on the routed database
ECO_LEVELS := svx_bank svx_walker svx_slice
REPAIR_SCRIPTS := $(STAGE_SCRIPTS) $(LIB)/eco.tcl $(LIB)/markers.tcl

$(BUILD)/%/eco.stamp: $(BUILD)/%/5_route.odb FORCE
	@$(call update_stamp,$< $(REPAIR_SCRIPTS) $(LEVEL_SCRIPTS_eco_$*) flow/$*/setup.tcl $(wildcard flow/$*/eco.tcl) $(call CONSTRAINT_FILES,$*) $(PARTITION_VIEWS_$*))

$(BUILD)/%/5_eco.odb: $(BUILD)/%/eco.stamp
	rm -f $(@D)/reports/5_eco.time
	$(stage_env) ECO_PASS=find $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/5_eco_find.log $(LIB)/eco.tcl
	$(stage_env) ECO_PASS=repair $(TIME) $(@D)/reports/5_eco.time $(OPENROAD) -log $(@D)/5_eco.log $(LIB)/eco.tcl

# fill, final database, netlist and parasitics
routed = $(BUILD)/$(1)/$(if $(filter $(1),$(ECO_LEVELS)),5_eco,5_route).odb

.SECONDEXPANSION:
$(BUILD)/%/finish.stamp: $$(call routed,$$*) FORCE
	@$(call update_stamp,$< $(FINISH_SCRIPTS) flow/$*/setup.tcl $(call CONSTRAINT_FILES,$*) $(PARTITION_VIEWS_$*))

$(BUILD)/%/6_final.odb: $(BUILD)/%/finish.stamp
	rm -f $(@D)/reports/6_final.time
	$(stage_env) ROUTED_DB=$(call routed,$*) $(TIME) $(@D)/reports/6_final.time $(OPENROAD) -log $(@D)/6_final.log $(LIB)/finish.tcl

# GDS
# KLayout reads the LEF paths of its technology file from the DEF's folder.
# The memories have abstracts only, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef)
partition_gds = $(if $(filter svx_slice,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds))
partition_lefs = $(if $(filter svx_slice,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) --lef-files $(CELL_LEFS) $(call partition_lefs,$*)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(call partition_gds,$*)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(@D)/6_final.tmp.gds -rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/6_gds.log 2>&1
	mv $(@D)/6_final.tmp.gds $@

$(BUILD)/svx_slice/6_final.gds: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds)

# partition views for the top
# They come from the routed partitions, with extracted parasitics and the
# clock trees' insertion delays. Every stage of the top reads them, so every
# stage's stamp holds them and waits for them: with the floorplan's stamp
# alone, R14's top kept a placement made on the walker's earlier views,
# since the floorplan came out the same, and its routed repair started
# while the bank's views were being made again.
CORNERS := slow fast typical
PARTITION_VIEWS_svx_slice := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef $(foreach corner,$(CORNERS),$(BUILD)/$(level)/timing_$(corner).lib $(BUILD)/$(level)/clock_latency_$(corner).txt))
$(foreach stage,floorplan place cts route eco finish,$(BUILD)/svx_slice/$(stage).stamp): $(PARTITION_VIEWS_svx_slice)

$(BUILD)/%/abstract.stamp: $(BUILD)/%/6_final.odb FORCE
	@$(call update_stamp,$< $(@D)/6_final.spef $(STAGE_SCRIPTS) $(LIB)/abstract.tcl $(LIB)/clock_balance.tcl $(call CONSTRAINT_FILES,$*))

$(BUILD)/%/timing_slow.lib: $(BUILD)/%/abstract.stamp
	rm -f $(@D)/reports/abstract.time
	for corner in $(CORNERS); do \
	  $(stage_env) CORNER=$$corner $(TIME) $(@D)/reports/abstract.time $(OPENROAD) -log $(@D)/abstract_$$corner.log $(LIB)/abstract.tcl || exit 1; \
	done

$(BUILD)/%/timing_fast.lib $(BUILD)/%/timing_typical.lib: $(BUILD)/%/timing_slow.lib ;
$(BUILD)/%/clock_latency_slow.txt $(BUILD)/%/clock_latency_fast.txt $(BUILD)/%/clock_latency_typical.txt: $(BUILD)/%/timing_slow.lib ;
$(foreach level,$(PARTITIONS),$(eval $(BUILD)/$(level)/$(level).lef: $(BUILD)/$(level)/timing_slow.lib ;))

# pictures
$(BUILD)/%/place.png: $(BUILD)/%/3_place.odb $(LIB)/image.tcl $(LIB)/image.py
	$(stage_env) $(OPENROAD) -log $(@D)/image.log $(LIB)/image.tcl
	$(PYTHON) $(LIB)/image.py $(@D) $@

$(BUILD)/%/final.png: $(BUILD)/%/6_final.odb $(LIB)/image.py
	$(PYTHON) $(LIB)/image.py $(@D) $@ 6_final

# floorplan and scan check
CHECK_STAGE ?= 3_place
check-floorplan-%: $(BUILD)/%/$(CHECK_STAGE).odb
	DESIGN=$* DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check is shown to fail on three bad inputs made from a placed level: the
# database with its first macro turned half a turn, the database with one
# scan input moved to another flop's output, and the settings with a signal
# layer above the level's limit.
CHECK_LEVEL ?= svx_walker
check-floorplan-fails: $(BUILD)/$(CHECK_LEVEL)/$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/$(CHECK_LEVEL)/bad
	cp $(BUILD)/$(CHECK_LEVEL)/synchronizers.txt $(BUILD)/$(CHECK_LEVEL)/bad/
	CASE=turned_macro DATABASE=$< BAD_DATABASE=$(BUILD)/$(CHECK_LEVEL)/bad/turned_macro.odb $(OPENROAD) scripts/check_floorplan.bad.tcl
	CASE=moved_scan_input DATABASE=$< BAD_DATABASE=$(BUILD)/$(CHECK_LEVEL)/bad/moved_scan_input.odb $(OPENROAD) scripts/check_floorplan.bad.tcl
	sed 's/^set max_route_layer .*/set max_route_layer M8/' flow/$(CHECK_LEVEL)/setup.tcl > $(BUILD)/$(CHECK_LEVEL)/bad/setup.tcl
	if DESIGN=$(CHECK_LEVEL) DATABASE=$(BUILD)/$(CHECK_LEVEL)/bad/turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(CHECK_LEVEL)/bad/turned_macro.log; then echo "check passed a turned macro"; exit 1; fi
	grep '^FAIL  macro' $(BUILD)/$(CHECK_LEVEL)/bad/turned_macro.log
	if DESIGN=$(CHECK_LEVEL) DATABASE=$(BUILD)/$(CHECK_LEVEL)/bad/moved_scan_input.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(CHECK_LEVEL)/bad/moved_scan_input.log; then echo "check passed a moved scan input"; exit 1; fi
	grep '^FAIL  scan chain' $(BUILD)/$(CHECK_LEVEL)/bad/moved_scan_input.log
	if DESIGN=$(CHECK_LEVEL) DATABASE=$< SETUP=$(BUILD)/$(CHECK_LEVEL)/bad/setup.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(CHECK_LEVEL)/bad/wrong_layer.log; then echo "check passed a wrong layer"; exit 1; fi
	grep '^FAIL  settings route' $(BUILD)/$(CHECK_LEVEL)/bad/wrong_layer.log

# continuous integration
# Synthesis and global placement of the walker, with every check of the flow,
# then the floorplan check on it and on its bad inputs.
ci-flow:
	$(MAKE) global-place-svx_walker
	$(MAKE) check-floorplan-svx_walker check-floorplan-fails CHECK_STAGE=3_1_global

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# sign-off
# Every level is built to GDS and judged, each partition as soon as it is
# built, so that its run goes on beside the top's build, and the top after
# them, since its run reads theirs. Then each revision of the walker is
# built and judged with the top that holds it. Each verdict is printed, and
# the project's own scripts run after them, whatever the verdicts.
# With make -j2, the partitions are judged while the top is built.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_SCRIPTS := check-targets scan-shift measure
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv, for the
# commit after a change that moves them. The levels are judged one at a
# time, since a recording run rewrites that file.
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-levels
signoff:
	@$(MAKE) --no-print-directory signoff-levels; \
	failed=$$(cat $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).verdict) | grep -vc ' exit 0$$'); \
	for target in $(SIGNOFF_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$target CHECK_TARGETS_STAGE=6_final; then echo "$$target: pass"; \
	  else echo "$$target: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	if $(MAKE) --no-print-directory $(ECO_REVISIONS) > $(SIGNOFF_OUT).revisions.log 2>&1; then echo "revisions $(ECO_REVISIONS): built"; \
	else echo "revisions $(ECO_REVISIONS): FAIL, see $(SIGNOFF_OUT).revisions.log"; failed=$$((failed + 1)); fi; \
	for level in $(ECO_SIGNOFF); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) > $(SIGNOFF_OUT).$$level.log 2>&1 || failed=$$((failed + 1)); \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_OUT).$$level.log)"; \
	done; \
	for target in $(ECO_SIGNOFF_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$target CHECK_TARGETS_STAGE=6_final; then echo "$$target: pass"; \
	  else echo "$$target: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "make signoff: $$failed failed"; \
	python3 scripts/stage_times.py --build $(BUILD) > $(SIGNOFF_OUT).stage_times.rst || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

signoff-levels: $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).verdict)

# A verdict file holds the run's last line and its exit status.
$(SIGNOFF_OUT)/%.verdict: FORCE
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) > $(SIGNOFF_OUT).$*.log 2>&1; \
	status=$$?; echo "$*: $$(tail -n 1 $(SIGNOFF_OUT).$*.log), exit $$status" | tee $@

$(SIGNOFF_OUT)/svx_bank.verdict: $(BUILD)/svx_bank/6_final.gds $(BUILD)/svx_bank/timing_slow.lib
$(SIGNOFF_OUT)/svx_walker.verdict: $(BUILD)/svx_walker/6_final.gds $(BUILD)/svx_walker/timing_slow.lib $(SIGNOFF_OUT)/svx_bank.verdict
$(SIGNOFF_OUT)/svx_slice.verdict: $(BUILD)/svx_slice/6_final.gds $(SIGNOFF_OUT)/svx_bank.verdict $(SIGNOFF_OUT)/svx_walker.verdict

# wall time and peak memory of every stage run so far
.PHONY: stage-times
stage-times:
	@python3 scripts/stage_times.py --build $(BUILD)

include tb/bank.mk scripts/checks.mk scripts/scan.mk scripts/measure.mk ci.mk

# revisions after netlist freeze, and the views handed to chip integration
include $(wildcard eco/*.mk scripts/handoff.mk)
