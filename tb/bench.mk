# ==============================================================================
# bench.mk : build and run the top-level testbench
# ==============================================================================

SHELL := /bin/bash

BENCH_DIR     := build/bench
BENCH_OBJ     := $(BENCH_DIR)/obj
BENCH_BIN     := $(BENCH_OBJ)/Vrsc_tb
BENCH_TESTS   := tb/tests.txt
BENCH_MISSES  := tb/misses.txt
BENCH_PERIOD  := 0.943
BENCH_JOBS    := 2
BENCH_RTL_DIR := rtl

BENCH_RTL := $(BENCH_RTL_DIR)/rsc_pkg.sv \
             $(filter-out $(BENCH_RTL_DIR)/rsc_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv))) \
             $(sort $(wildcard tb/models/*.v))
BENCH_TB  := tb/rsc_tb_pkg.sv tb/rsc_tb_model.sv tb/rsc_tb_bench.sv tb/rsc_tb.sv

# The bench sets its own time unit, and its class code is long.
BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) --top-module rsc_tb -Wno-fatal \
               -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: bench bench-build bench-misses

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_OBJ) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# one run per line of tests.txt, with the clock period appended last
bench: $(BENCH_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  [[ -z "$$args" || "$$args" == \#* ]] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > "$(BENCH_DIR)/$$name.log" 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -v '^- ' "$(BENCH_DIR)/$$name.log" | tail -n 1); \
	  if [[ "$$result" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$(BENCH_DIR)/$$name.log"; then \
	    printf '%-32s pass  %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-32s FAIL  %6.2f s  (%s)\n' "$$name" "$$seconds" "$(BENCH_DIR)/$$name.log"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_TESTS); \
	printf 'all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed

# One run per line of misses.txt, each a requirement that the design does not
# meet yet. A listed run that passes, or one that ends without a result line
# or names no test, fails the target, so that the list stays true.
bench-misses: $(BENCH_BIN)
	@status=0; \
	while read -r args; do \
	  [[ -z "$$args" || "$$args" == \#* ]] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log="$(BENCH_DIR)/$$name.log"; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
	  result=$$(grep -v '^- ' "$$log" | tail -n 1); \
	  if grep -q '^ERROR .*: unknown test ' "$$log"; then \
	    printf '%s ERROR: no such test (%s)\n' "$$name" "$$log"; \
	    status=1; \
	  elif [[ "$$result" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$$log"; then \
	    printf '%s PASSES: remove it from the list of misses\n' "$$name"; \
	    status=1; \
	  elif [[ "$$result" == "BENCH FAIL"* ]]; then \
	    printf '%s miss (fails as listed)\n' "$$name"; \
	  else \
	    printf '%s ERROR: the run gave no result line (%s)\n' "$$name" "$$log"; \
	    status=1; \
	  fi; \
	done < $(BENCH_MISSES); \
	exit $$status
