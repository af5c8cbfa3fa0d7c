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
# A level named in NOT_BUILT may be missing. Any other missing database fails.
CHECK_TARGETS_STAGE ?= 3_place
NOT_BUILT ?=

check-targets:
	$(CHECKS_OPENROAD) scripts/check_targets.py --stage $(CHECK_TARGETS_STAGE) $(addprefix --not-built ,$(NOT_BUILT))

# Each bad database must fail its own check: a bank with 35% SLVT cells, a
# bank 5 points over its utilization, a top with u_bank3 moved 20 um east, and
# a build folder with no databases at all.
CHECK_TARGETS_BANK ?= build/svx_bank/$(CHECK_TARGETS_STAGE).odb
CHECK_TARGETS_TOP ?= build/svx_slice/$(CHECK_TARGETS_STAGE).odb

define expect_target_failure
if $(CHECKS_OPENROAD) scripts/check_targets.py $(1) > $(CHECKS_BUILD)/targets/$(2).log 2>&1; then \
  echo "check_targets passed $(2)"; exit 1; fi
grep '^FAIL  $(3)' $(CHECKS_BUILD)/targets/$(2).log
endef

check-targets-fails:
	@mkdir -p $(CHECKS_BUILD)/targets/empty
ifeq ($(filter svx_slice,$(NOT_BUILT)),)
	$(CHECKS_OPENROAD) tests/cases/targets/make_bad.py --bank $(CHECK_TARGETS_BANK) --top $(CHECK_TARGETS_TOP) \
	  --out $(CHECKS_BUILD)/targets
	$(call expect_target_failure,$(CHECKS_BUILD)/targets/top_channel.odb,top_channel,svx_slice channel u_bank2 to u_bank3)
else
	$(CHECKS_OPENROAD) tests/cases/targets/make_bad.py --bank $(CHECK_TARGETS_BANK) --out $(CHECKS_BUILD)/targets
	@echo "note  svx_slice not built yet so the channel case was not run"
endif
	$(call expect_target_failure,$(CHECKS_BUILD)/targets/bank_slvt.odb,bank_slvt,svx_bank slvt)
	$(call expect_target_failure,$(CHECKS_BUILD)/targets/bank_utilization.odb,bank_utilization,svx_bank utilization)
	$(call expect_target_failure,--build $(CHECKS_BUILD)/targets/empty,missing,missing)
