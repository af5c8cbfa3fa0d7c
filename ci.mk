# checks run on every landing

CI_OUT := $(BUILD)/ci
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-early

ci:
	@failed=0; \
	for target in ci-signoff ci-flow ci-early xcheck check-sdc-units check-sdc-units-fails; do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then echo "=== $$target passed"; \
	  else echo "=== $$target FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "make ci: $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff:
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(CI_OUT)/$$level || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# the walker is placed in CI; the other levels are judged on their netlists
ci-early: $(BUILD)/svx_walker/3_1_global.odb $(BUILD)/svx_bank/synth.v $(BUILD)/svx_slice/synth.v
	signoff run signoff/svx_walker.toml --early $(BUILD)/svx_walker/3_1_global.odb --out $(CI_OUT)/svx_walker.early
	signoff run signoff/svx_bank.toml --early $(BUILD)/svx_bank/synth.v --out $(CI_OUT)/svx_bank.early
	signoff run signoff/svx_slice.toml --early $(BUILD)/svx_slice/synth.v --out $(CI_OUT)/svx_slice.early
