# Testbench build and runs (included by the top Makefile)

BENCH_DIR     ?= build/tb
BENCH_RTL     ?= $(wildcard rtl/*.sv)
BENCH_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS  := $(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 tb/models/sg13g2_slgcp_1.v
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/srme_tb.sv
BENCH_RUNS    ?= workload regmap limits freewheel_offset coupling halt_resume \
                 reset_model reset_host reset_both start_order random
BENCH_JOBS    ?= 4
BENCH_BIN     := $(BENCH_DIR)/obj/srme_tb

.PHONY: bench-build bench

bench-build: $(BENCH_BIN)

# Compile the C++ without optimization. Verilator inlines the transfer task and its checks at every call,
# so the main initial block becomes one coroutine of about 390,000 lines, which takes g++ half an hour at
# the default -Os and about a minute at -O0. The runs are slower but still take seconds each.
$(BENCH_BIN): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal --timescale 1ns/1ps \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) -MAKEFLAGS OPT_FAST=-O0 \
	  --top-module srme_tb --Mdir $(BENCH_DIR)/obj -o srme_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every bench run from a random start state, at most BENCH_JOBS at a time
BENCH_SEED ?= 1

bench: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/runs
	rm -f $(BENCH_DIR)/runs/*.failed
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} sh -c '\
	  log=$(BENCH_DIR)/runs/{}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test={} +period_ns=8.695 > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  secs=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	  final=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$final" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "{}: PASS in $$secs s"; \
	  else \
	    echo "{}: FAIL in $$secs s: $$(grep -m 1 "BENCH FAIL" $$log || echo "no verdict, see $$log")"; \
	    touch $(BENCH_DIR)/runs/{}.failed; \
	  fi'
	@failed=$$(ls $(BENCH_DIR)/runs/*.failed 2>/dev/null | wc -l); \
	  if [ $$failed -ne 0 ]; then echo "bench: $$failed run(s) failed"; exit 1; fi; \
	  echo "bench: all runs passed"
