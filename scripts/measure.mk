MEASURE_SIGNOFF ?= build/signoff
MEASURE_OUT ?= build/measure_work
MEASURE_BAD := $(MEASURE_OUT)/bad
MEASURE_THREADS ?= 4
MEASURE_PYTHON ?= python3

.PHONY: measure measure-fails measure-flat-timing measure-clock-levels measure-ir-share measure-idle-power

# targets that signoff does not measure, on the levels' sign-off runs
measure:
	@failed=0; \
	for target in measure-flat-timing measure-clock-levels measure-ir-share measure-idle-power; do \
	  echo "=== make $$target"; \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "make measure: $$failed failed"; \
	[ $$failed -eq 0 ]

measure-flat-timing:
	scripts/flat_timing.sh -d $(MEASURE_SIGNOFF) -o $(MEASURE_OUT)/flat_timing -j $(MEASURE_THREADS)

measure-clock-levels:
	scripts/clock_levels.sh -d $(MEASURE_SIGNOFF) -o $(MEASURE_OUT)/clock_levels -j $(MEASURE_THREADS)

measure-ir-share:
	$(MEASURE_PYTHON) scripts/ir_share.py --signoff $(MEASURE_SIGNOFF)

measure-idle-power:
	$(MEASURE_PYTHON) scripts/idle_power.py --signoff $(MEASURE_SIGNOFF) --out $(MEASURE_OUT)/idle_power \
	  --threads $(MEASURE_THREADS)

# bad inputs
# Each is made from the real runs, and each script must fail on its own with
# the reason given. The idle power case reuses the load activity of a run of
# measure-idle-power as the idle window's.
define expect_measure_failure
if $(1) > $(MEASURE_BAD)/$(2).log 2>&1; then echo "$(2): passed a bad input"; exit 1; fi
grep -E '$(3)' $(MEASURE_BAD)/$(2).log
endef

measure-fails:
	rm -rf $(MEASURE_BAD)
	mkdir -p $(MEASURE_BAD)/constraints
	cp constraints/*.sdc constraints/*.tcl $(MEASURE_BAD)/constraints/
	sed -i 's/{func 943 shift 10000}/{func 300 shift 10000}/' $(MEASURE_BAD)/constraints/svx_slice.tcl
	grep -q '{func 300 shift 10000}' $(MEASURE_BAD)/constraints/svx_slice.tcl
	for level in svx_bank svx_walker svx_slice; do \
	  mkdir -p $(MEASURE_BAD)/no_spef/$$level/parasitics; \
	  ln -s $(abspath $(MEASURE_SIGNOFF))/$$level/layout $(MEASURE_BAD)/no_spef/$$level/layout; \
	  for corner in SS FF TT; do \
	    ln -s $(abspath $(MEASURE_SIGNOFF))/$$level/parasitics/$$corner.spef $(MEASURE_BAD)/no_spef/$$level/parasitics/; \
	  done; \
	done
	rm $(MEASURE_BAD)/no_spef/svx_bank/parasitics/SS.spef
	$(MEASURE_PYTHON) tests/cases/measure/raise_drop.py --signoff $(MEASURE_SIGNOFF) --out $(MEASURE_BAD)/ir_over \
	  --level svx_bank --net VDD --pct 1.4
	$(MEASURE_PYTHON) tests/cases/measure/raise_drop.py --signoff $(MEASURE_SIGNOFF) --out $(MEASURE_BAD)/ir_missing \
	  --level svx_slice --remove ir_drop_pct
	$(call expect_measure_failure,scripts/flat_timing.sh -d $(MEASURE_SIGNOFF) -o $(MEASURE_BAD)/flat_period -c slow -m func \
	  -j $(MEASURE_THREADS) -s func=$(MEASURE_BAD)/constraints/svx_slice_func.sdc,flat_period,^flat_timing: FAIL .*setup slack -)
	$(call expect_measure_failure,scripts/flat_timing.sh -d $(MEASURE_BAD)/no_spef -o $(MEASURE_BAD)/flat_no_spef -c slow -m func \
	  -j $(MEASURE_THREADS),flat_no_spef,^flat_timing: FAIL .*missing .*svx_bank/parasitics/SS.spef)
	$(call expect_measure_failure,scripts/clock_levels.sh -d $(MEASURE_SIGNOFF) -o $(MEASURE_BAD)/clock_late -c slow \
	  -j $(MEASURE_THREADS) -s tests/cases/measure/bank0_clock_late.sdc,clock_late,^clock_levels: FAIL .*u_bank0 port skew)
	$(call expect_measure_failure,$(MEASURE_PYTHON) scripts/ir_share.py --signoff $(MEASURE_BAD)/ir_over,ir_over,^ir_share: FAIL .*svx_bank VDD 1.400% over 1%)
	$(call expect_measure_failure,$(MEASURE_PYTHON) scripts/ir_share.py --signoff $(MEASURE_BAD)/ir_missing,ir_missing,^ir_share: FAIL .*no figure ir_drop_pct)
	$(call expect_measure_failure,$(MEASURE_PYTHON) scripts/idle_power.py --signoff $(MEASURE_SIGNOFF) --out $(MEASURE_BAD)/idle_swapped \
	  --threads $(MEASURE_THREADS) --activity load=$(MEASURE_OUT)/idle_power/load.saif \
	  --activity idle=$(MEASURE_OUT)/idle_power/load.saif,idle_swapped,^idle_power: FAIL .*idle power 100.00% of load)
	@echo "measure-fails: every script failed on its bad input"
