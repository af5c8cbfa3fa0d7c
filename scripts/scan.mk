SCAN_LEVELS := svx_bank svx_walker svx_slice
SCAN_SHIFT := $(or $(PYTHON_EXE),python3) scripts/scan_shift/run.py

# SCAN_BUILD holds each level's 6_final.v and reports/scan_chains.txt, the top
# reading its partitions' netlists from there too.
SCAN_BUILD ?= build

.PHONY: scan-shift scan-shift-fails

# scan shift simulation
scan-shift: $(foreach level,$(SCAN_LEVELS),scan-shift-$(level))

scan-shift-%:
	$(SCAN_SHIFT) --build $(SCAN_BUILD) --work $(SCAN_BUILD)/scan_shift/$* $*

# The bank's netlist with one scan input moved to scan_in[0] must fail.
scan-shift-fails:
	@mkdir -p $(SCAN_BUILD)/scan_shift
	if $(SCAN_SHIFT) --build $(SCAN_BUILD) --work $(SCAN_BUILD)/scan_shift/broken \
	  --edit svx_bank=tests/cases/scan_shift/si_on_scan_in.sed svx_bank > $(SCAN_BUILD)/scan_shift/broken.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	grep '^FAIL  scan_out' $(SCAN_BUILD)/scan_shift/broken.log
	grep -E '^scan shift: [0-9]+ chains passed, [1-9][0-9]* failed$$' $(SCAN_BUILD)/scan_shift/broken.log

# netlists from global placement
# Until routed netlists exist, a level is placed with its chains in its own
# folder of build/scan_work, from copies of its floorplan, and its netlist is
# written there. The top reads the partitions' views from the sibling folders.
SCAN_WORK := $(BUILD)/scan_work
SCAN_VIEWS_svx_slice := svx_bank svx_walker

scan-work-%:
	mkdir -p $(SCAN_WORK)/$*/reports
	cp $(addprefix $(BUILD)/$*/,2_floorplan.odb synchronizers.txt files.txt synth.v) $(SCAN_WORK)/$*/
	for level in $(SCAN_VIEWS_$*); do \
	  mkdir -p $(SCAN_WORK)/$$level && cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/timing_*.lib $(SCAN_WORK)/$$level/ || exit 1; \
	done
	DESIGN=$* BUILD_DIR=$(SCAN_WORK)/$* FUNC_SDC=$(call func_sdc,$*) STOP_AFTER_GLOBAL=1 \
	  $(OPENROAD) -log $(SCAN_WORK)/$*/3_1_global.log flow/lib/place.tcl
	DATABASE=$(SCAN_WORK)/$*/3_1_global.odb NETLIST=$(SCAN_WORK)/$*/6_final.v \
	  $(OPENROAD) scripts/scan_shift/write_netlist.tcl
