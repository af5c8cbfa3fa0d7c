CHECKS_BUILD := build/checks
CHECKS_LEVELS := svx_bank svx_walker svx_slice
CHECKS_OPENROAD := openroad -python -no_init -no_splash

.PHONY: xcheck xcheck-fails xcheck-netlist check-targets check-targets-fails

# four-state reset check
xcheck:
	scripts/xcheck/run.sh -o $(CHECKS_BUILD)/xcheck

XCHECK_NETLISTS ?= $(foreach level,$(CHECKS_LEVELS),build/$(level)/synth.v)

xcheck-netlist:
	scripts/xcheck/run.sh -o $(CHECKS_BUILD)/xcheck_netlist $(addprefix -n ,$(XCHECK_NETLISTS))

# The check must fail on the RTL with the reset of the skid register's valid
# flop removed, and name the slave R valid.
xcheck-fails:
	@mkdir -p $(CHECKS_BUILD)
	if scripts/xcheck/run.sh -o $(CHECKS_BUILD)/xcheck_bad -e rtl/svx_skid.sv=tests/cases/xcheck/skid_valid_reset.sed \
	  > $(CHECKS_BUILD)/xcheck_bad.log 2>&1; then echo "xcheck passed a valid flop without reset"; exit 1; fi
	grep -m 1 '^unknown s_axi_rvalid' $(CHECKS_BUILD)/xcheck_bad.log
	grep '^xcheck FAIL' $(CHECKS_BUILD)/xcheck_bad.log

# slvt share, utilization and channels
# The utilization target is measured on each level's floorplan database, and
# the stage's own figure is given beside it with its growth by kind of cell.
# A level named in NOT_BUILT may be missing. Any other missing database fails.
CHECK_TARGETS_STAGE ?= 3_place
CHECK_TARGETS_BUILD ?= build
NOT_BUILT ?=

check-targets:
	$(CHECKS_OPENROAD) scripts/check_targets.py --stage $(CHECK_TARGETS_STAGE) --build $(CHECK_TARGETS_BUILD) \
	  $(addprefix --not-built ,$(NOT_BUILT))

# Each bad database must fail its own check: a bank with 35% SLVT cells, a
# bank floorplan 5 points over its utilization, a bank whose stage database
# holds cells of no known kind, a top with u_bank3 moved 20 um east, and a
# build folder with no databases at all.
CHECK_TARGETS_BANK ?= $(CHECK_TARGETS_BUILD)/svx_bank/$(CHECK_TARGETS_STAGE).odb
CHECK_TARGETS_BANK_FLOORPLAN ?= $(CHECK_TARGETS_BUILD)/svx_bank/2_floorplan.odb
CHECK_TARGETS_TOP ?= $(CHECK_TARGETS_BUILD)/svx_slice/$(CHECK_TARGETS_STAGE).odb
CHECK_TARGETS_TOP_FLOORPLAN ?= $(CHECK_TARGETS_BUILD)/svx_slice/2_floorplan.odb

define expect_target_failure
if $(CHECKS_OPENROAD) scripts/check_targets.py $(1) > $(CHECKS_BUILD)/targets/$(2).log 2>&1; then \
  echo "check_targets passed $(2)"; exit 1; fi
grep '^FAIL  $(3)' $(CHECKS_BUILD)/targets/$(2).log
endef

check-targets-fails:
	@mkdir -p $(CHECKS_BUILD)/targets/empty
ifeq ($(filter svx_slice,$(NOT_BUILT)),)
	$(CHECKS_OPENROAD) tests/cases/targets/make_bad.py --bank $(CHECK_TARGETS_BANK) \
	  --bank-floorplan $(CHECK_TARGETS_BANK_FLOORPLAN) --top $(CHECK_TARGETS_TOP) --out $(CHECKS_BUILD)/targets
	$(call expect_target_failure,--floorplan $(CHECK_TARGETS_TOP_FLOORPLAN) $(CHECKS_BUILD)/targets/top_channel.odb,top_channel,svx_slice channel u_bank2 to u_bank3)
else
	$(CHECKS_OPENROAD) tests/cases/targets/make_bad.py --bank $(CHECK_TARGETS_BANK) \
	  --bank-floorplan $(CHECK_TARGETS_BANK_FLOORPLAN) --out $(CHECKS_BUILD)/targets
	@echo "note  svx_slice not built yet so the channel case was not run"
endif
	$(call expect_target_failure,--floorplan $(CHECK_TARGETS_BANK_FLOORPLAN) $(CHECKS_BUILD)/targets/bank_slvt.odb,bank_slvt,svx_bank slvt)
	$(call expect_target_failure,--floorplan $(CHECKS_BUILD)/targets/bank_utilization.odb $(CHECK_TARGETS_BANK),bank_utilization,svx_bank utilization at the floorplan)
	$(call expect_target_failure,--floorplan $(CHECK_TARGETS_BANK_FLOORPLAN) $(CHECKS_BUILD)/targets/bank_unknown_cells.odb,bank_unknown_cells,svx_bank cells at bank_unknown_cells of a known kind)
	$(call expect_target_failure,--build $(CHECKS_BUILD)/targets/empty,missing,missing)

# sdc units
# Every SDC of every level and mode is read after the memories' Liberty views,
# whose units are ns and pF, and must still give its clocks in ps.
SDC_UNITS_STA := sta -no_init -no_splash -exit

define sdc_units_run
LEVEL=$(1) NETLIST=build/$(1)/synth.v MODE=$(2) SDC=$(3) $(SDC_UNITS_STA) scripts/sdc_units.tcl > $(CHECKS_BUILD)/sdc_units/$(4).log 2>&1
endef

.PHONY: check-sdc-units check-sdc-units-fails

check-sdc-units: $(foreach level,$(CHECKS_LEVELS),build/$(level)/synth.v)
	@mkdir -p $(CHECKS_BUILD)/sdc_units
	@failed=0; \
	for level in $(CHECKS_LEVELS); do \
	  for mode in func shift; do \
	    if $(call sdc_units_run,$$level,$$mode,$(CONSTRAINTS)/$${level}_$$mode.sdc,$${level}_$$mode); then :; else failed=1; fi; \
	    grep -e ' ps (expected' -e '^sdc units' $(CHECKS_BUILD)/sdc_units/$${level}_$$mode.log || failed=1; \
	  done; \
	done; \
	exit $$failed

# A clock created before the units are set must fail at 943 ns.
check-sdc-units-fails: build/svx_bank/synth.v
	@mkdir -p $(CHECKS_BUILD)/sdc_units
	if $(call sdc_units_run,svx_bank,func,tests/cases/sdc_units/clock_before_units.sdc,bad); then \
	  echo "sdc units passed a clock created before the units"; exit 1; fi
	grep 'sdc units FAIL: .* gives core_clk a period of 943000' $(CHECKS_BUILD)/sdc_units/bad.log
