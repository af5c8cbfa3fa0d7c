TB_BUILD := build/tb
TB_SOURCES := tb/svx_memory_image.sv tb/svx_ref_model.sv tb/svx_axi_memory.sv tb/svx_ring_driver.sv \
  tb/svx_noc_master.sv tb/svx_slice_tb.sv
TB_DESIGN ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/*.v)
TB_RUNS := workload backpressure reorder miss_storm errors ring core_reset ring_reset both_reset \
  invalidate first_cycle random view_move
TB_PERIOD_NS := 0.943
TB_VERILATOR := verilator --timing --timescale 1ns/1ps --top-module svx_slice_tb
TEST ?= $(TB_RUNS)
TB_ARGS ?=

.PHONY: sim sim-lint sim-model

$(TB_BUILD)/obj/Vsvx_slice_tb: $(TB_SOURCES) $(TB_DESIGN)
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --binary -Wno-fatal -j 2 -Mdir $(TB_BUILD)/obj $(TB_DESIGN) $(TB_SOURCES) \
	  > $(TB_BUILD)/build.log 2>&1 || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# verilator's closing report lines start with a dash and are skipped when the last line is judged
sim: $(TB_BUILD)/obj/Vsvx_slice_tb
	@failed=0; \
	for test in $(TEST); do \
	  log=$(TB_BUILD)/$$test.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$test $(TB_ARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-14s %-4s %6d ms  %s\n' $$test $$result $$milliseconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	done; \
	exit $$failed

sim-lint:
	$(TB_VERILATOR) --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME $(TB_DESIGN) $(TB_SOURCES)

# the reference model alone, against cases worked by hand
sim-model:
	@mkdir -p $(TB_BUILD)
	verilator --binary --timescale 1ns/1ps -Wno-fatal --top-module svx_ref_model_check -Mdir $(TB_BUILD)/model \
	  tb/svx_memory_image.sv tb/svx_ref_model.sv tb/svx_ref_model_check.sv > $(TB_BUILD)/model_build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/model_build.log; exit 1; }
	$(TB_BUILD)/model/Vsvx_ref_model_check | tee $(TB_BUILD)/model.log
	@test "$$(grep -v '^- ' $(TB_BUILD)/model.log | tail -n 1)" = "BENCH PASS"
