BANK_TB_BUILD ?= build/tb_bank
BANK_TB_SOURCES := tb/svx_bank_tb.sv
BANK_TB_DESIGN ?= rtl/svx_clock_gate.sv rtl/svx_sram_64x256.sv rtl/svx_bank_queue.sv rtl/svx_bank.sv \
  sim/fakeram7_64x256.v sim/asap7_cells.v
BANK_TB_RUNS := order random stream latency busy reset
BANK_TB_PERIOD_NS := 0.943
BANK_TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --top-module svx_bank_tb -Wno-fatal -j 2
BANK_TEST ?= $(BANK_TB_RUNS)
BANK_TB_ARGS ?=

.PHONY: sim-bank

$(BANK_TB_BUILD)/obj/Vsvx_bank_tb: $(BANK_TB_SOURCES) $(BANK_TB_DESIGN)
	@mkdir -p $(BANK_TB_BUILD)
	$(BANK_TB_VERILATOR) -Mdir $(BANK_TB_BUILD)/obj $(BANK_TB_DESIGN) $(BANK_TB_SOURCES) \
	  > $(BANK_TB_BUILD)/build.log 2>&1 || { tail -40 $(BANK_TB_BUILD)/build.log; exit 1; }

# a run passes only on a clean exit whose last line, verilator's closing report aside, is BENCH PASS
sim-bank: $(BANK_TB_BUILD)/obj/Vsvx_bank_tb
	@failed=0; \
	for test in $(BANK_TEST); do \
	  log=$(BANK_TB_BUILD)/$$test.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$test $(BANK_TB_ARGS) +period_ns=$(BANK_TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-8s %-4s %6d ms  %s\n' $$test $$result $$milliseconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	done; \
	exit $$failed
